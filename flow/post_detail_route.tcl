# antennas left after detailed routing
# Bridges to a higher layer come first and the kit's diode cell second, and each round is routed
# again. Neither adds a gate with an open output, as the stock repair does.
proc repair_routed_antennas {} {
    for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
        repair_antennas -jumper_only -ratio_margin 10
        repair_antennas $::env(ANTENNA_DIODE) -diode_only -ratio_margin 10
        detailed_route {*}$::all_args
    }
}

proc met4_violators {report_file} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            continue
        }
        regexp {^\s+Layer: (\S+)} $line -> layer
        if {[string match *VIOLATED* $line] && $layer eq "met4"} {
            dict set nets [$block findNet $name] 1
        }
    }
    close $file
    return [dict keys $nets]
}

repair_routed_antennas

# nets off met4
# Met4 is the top signal layer, so no bridge can split a long run on it, and a diode raises its
# allowed side-area ratio by only about 170. Nets left with such a run, most of them into SRAM inputs
# of 0.06 um2 gate area, are routed again on met1 to met3 and repaired once more.
set report $::env(REPORTS_DIR)/drt_antennas_met4.log
check_antennas -report_file $report
set nets [met4_violators $report]
if {[llength $nets] > 0} {
    utl::info FLW 990 "[llength $nets] nets with antenna violations on met4 routed again below it"
    source $::env(TOOL_HOOKS)/net_layers.tcl
    hold_net_layers $nets met1-met3
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    repair_routed_antennas
}
