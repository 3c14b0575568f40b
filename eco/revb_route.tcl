set out $::env(REVB_DIR)

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $out/rewired.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(LATE_KIT_DIR)/setRC.tcl

# nets whose pins changed, against the eco database
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc wire_print {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    list [$wire getLength] [$wire count]
}
set start_pins [dict create]
set start_file [open $out/start_pins.txt]
foreach line [split [read -nonewline $start_file] \n] {
    dict set start_pins [lindex $line 0] [lrange $line 1 end]
}
close $start_file
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [wire_print $net]
}

# Metal fill comes out for the route and goes back after it; filler cells and every other cell
# stay. The signal layers end at met4, so met5 and via4 keep the grid alone.
set fills [$block getFills]
foreach fill $fills {
    odb::dbFill_destroy $fill
}
utl::info ECO 120 "[llength $fills] fill shapes removed, [llength $changed] nets with changed pins"
source flow/pre_global_route.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $out/route_drc.rpt \
    {*}$::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args

# Antennas are mended by routing alone, with bridges to a higher layer: no diode may be added.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $out/antennas.rpt

density_fill -rules $::env(PLATFORM_DIR)/fill.json
global_connect

# nets whose wires the route changed
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [wire_print $net]} {
        lappend rerouted $name
    }
}
set report [open $out/rerouted.txt w]
puts $report [join [lsort $rerouted] \n]
close $report
utl::info ECO 121 "[llength $changed] nets with changed pins, [llength $rerouted] nets with changed wires"

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $out/revb.odb
write_def $out/revb.def
write_verilog -remove_cells $physical_only $out/bodensee_acq.v
