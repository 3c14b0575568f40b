utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_HOOKS)/common.tcl
source $::env(FLOW_HOOKS)/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

# clock gates at the root of their branches
# Each gate is moved to the centre of the flip-flops that it clocks, so that its branch spreads
# evenly from it and the gate, not a buffer ahead of it, is where the branch leaves the trunk.
set gates [clock_gates]
foreach gate $gates {
    lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
detailed_placement
utl::info FLW 970 "[llength $gates] clock gates placed at the centres of their branches"

# trees
# clk and reg_clk come from their own ports, so each gets a tree of its own. Every flip-flop and both
# clock pins of every SRAM are sinks of one balanced tree, with the clock gates as inner nodes.
set clock_buffers $::env(CTS_BUF_LIST)
unset_dont_use $clock_buffers
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf [lindex $clock_buffers end] \
    -no_inverters \
    -no_gate_clones \
    -max_skew $::env(CTS_MAX_SKEW)
set_dont_use $clock_buffers

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_metrics 4 "cts pre-repair"

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts final"

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
