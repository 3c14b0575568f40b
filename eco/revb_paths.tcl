# Setup at ss in func of every path through a cell of the patch, on the routed revision-B layout
# extracted at the late kit's rules.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(REVB_DIR)/revb.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(LATE_KIT_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(LATE_KIT_DIR)/rules.openrcx.sky130A.max.calibre

set used {}
set file [open $::env(REVB_DIR)/spares_used.rpt]
gets $file
while {[gets $file line] >= 0} {
    lappend used [lindex $line 1]
}
close $file
if {[llength $used] == 0} {
    utl::error ECO 130 "no spare listed in spares_used.rpt"
}

set report [open $::env(REVB_DIR)/patch_paths.rpt w]
set worst 1e9
foreach name $used {
    set inst [[ord::get_db_block] findInst $name]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getMTerm] getName]
        }
    }
    set path [lindex [find_timing_paths -through [get_pins $name/$output] -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        utl::error ECO 131 "no timed path through $name/$output"
    }
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts $report [format "%-28s %-3s %8.3f %s -> %s" $name $output $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report [format "worst %.3f" $worst]
close $report
utl::info ECO 132 [format "worst setup slack at ss through the patch: %.3f ns" $worst]
