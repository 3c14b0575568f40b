foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(MODE_SDC)
if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {pin} {
    if {[get_property $pin is_port]} {
        set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    } else {
        set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# worst path of a group, with the distance between its ends
proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return [list - - -]
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [centre $start] x0 y0
    lassign [centre $end] x1 y1
    list [format %.3f [get_property $path slack]] [format %.0f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
        [get_full_name [get_cells -of_objects $end]]
}

# each SRAM's half-cycle read into its read registers, those registers to their clients, and the
# clients to its write and address registers
set report [open $::env(REPORT) w]
puts $report [format "%-18s %8s %6s  %8s %6s  %8s %6s" memory macro_ns um read_ns um write_ns um]
foreach macro [lsort [get_cells -hierarchical *u_macro]] {
    set name [get_full_name $macro]
    set wrapper [string range $name 0 end-8]
    set reads [get_cells -quiet "${wrapper}.p1_rdata*"]
    set writes [get_cells -quiet [list "${wrapper}.p0_*_q*" "${wrapper}.p1_address_q*" "${wrapper}.p1_select_q*" "${wrapper}.p1_read_q*"]]
    lassign [worst -through [get_pins $name/dout1*] -to $reads] macro_slack macro_um
    lassign [worst -from $reads] read_slack read_um
    lassign [worst -to $writes] write_slack write_um
    puts $report [format "%-18s %8s %6s  %8s %6s  %8s %6s" $wrapper $macro_slack $macro_um $read_slack $read_um $write_slack $write_um]
}

# port paths, whose budgets leave the least time inside the block
puts $report ""
puts $report [format "%-18s %8s %6s" port slack_ns um]
foreach {label direction pattern} {sample_in in sample_* handoff_in in handoff_* handoff_out out handoff_* reg_in in reg_* reg_out out reg_*} {
    set ports [get_ports -quiet $pattern -filter "direction == ${direction}put"]
    if {$direction eq "in"} {
        lassign [worst -from $ports] slack um
    } else {
        lassign [worst -to $ports] slack um
    }
    puts $report [format "%-18s %8s %6s" $label $slack $um]
}
close $report
