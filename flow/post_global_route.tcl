source $::env(FLOW_HOOKS)/common.tcl
handoff_hold_relief 0

# hold, again with setup down to the closure margin
# The hold path of the handoff input is also its worst setup path, and the repair after global route
# leaves it short of the hold margin rather than take its setup under SETUP_SLACK_MARGIN: in run s17
# it stopped at 0.124 ns of 0.15 on the derivative, and sign-off read -0.001 ns of hold at ff.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(CLOSURE_SETUP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The SRAM pins have a gate area in the run-time LEF, so the nets into them are repaired too.
# Only the kit's diode cell is used. Left free, repair also hangs gates with an open output on a
# net for their gate area, and such a cell serves no function.
repair_antennas $::env(ANTENNA_DIODE) -diode_only -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# overflow left after all repairs, which the make flow checks before detailed routing
# The congestion markers of earlier routes stay in the database, so they are removed first and only
# those of this last route are counted.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
set edges 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    set edges [$category getMarkerCount]
}
set report [open $::env(REPORTS_DIR)/global_route_overflow.rpt w]
puts $report "global route overflow: $edges gcell edges"
close $report
