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

# nets of an antenna report that break the rule on a layer, or at a pin of a macro on any layer
proc antenna_violators {report_file layer_wanted macro_pins} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            continue
        }
        if {[regexp {^\s+Pin:\s+\S+ \((\S+)\)} $line -> master_name]} {
            set master [[ord::get_db] findMaster $master_name]
            set on_macro [expr {$master ne "NULL" && [$master isBlock]}]
        }
        regexp {^\s+Layer: (\S+)} $line -> layer
        if {[string match *VIOLATED* $line] && ($layer eq $layer_wanted || ($macro_pins && $on_macro))} {
            dict set nets [$block findNet $name] 1
        }
    }
    close $file
    return [dict keys $nets]
}

proc route_again {nets layers} {
    source $::env(TOOL_HOOKS)/net_layers.tcl
    hold_net_layers $nets $layers
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    repair_routed_antennas
}

repair_routed_antennas

# nets off met4
# Met4 is the top signal layer, so no bridge can split a long run on it, and a diode raises its
# allowed side-area ratio by only about 170. Nets left with such a run, most of them into SRAM inputs
# of 0.06 um2 gate area, are routed again on met1 to met3 and repaired once more.
set report $::env(REPORTS_DIR)/drt_antennas_met4.log
check_antennas -report_file $report
set nets [antenna_violators $report met4 0]
if {[llength $nets] > 0} {
    utl::info FLW 990 "[llength $nets] nets with antenna violations on met4 routed again below it"
    route_again $nets met1-met3
}

# nets into SRAM pins off met3
# An SRAM's inputs are met3 pins, and a long met3 run into one, left where no diode can stand beside
# the pin, breaks the rule before met4 joins it to its driver. On met1 and met2 the pin's own met3
# is the last layer to join, and it joins the driver too. Seen on two address nets of the five-lane
# code memory that run down the channel to its west face.
set report $::env(REPORTS_DIR)/drt_antennas_macros.log
check_antennas -report_file $report
set nets [antenna_violators $report "" 1]
if {[llength $nets] > 0} {
    utl::info FLW 991 "[llength $nets] nets with antenna violations at SRAM pins routed again on met1 and met2"
    route_again $nets met1-met2
}
