utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_HOOKS)/common.tcl
source $::env(FLOW_HOOKS)/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

# clock wires on the layers they route on
set_wire_rc -clock -layers "$::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"

# sram port gates
# A gate whose GCLK drives only a macro clock pin is placed beside that pin, just outside the macro
# face that carries it, and kept out of the centring below. Centred, it lands on the far face.
set port_gates {}
foreach gate [clock_gates] {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
    }
    set pin [lindex $loads 0]
    lassign [$pin getAvgXY] found pin_x pin_y
    set macro [[$pin getInst] getBBox]
    set master [$gate getMaster]
    set gap [dbu 2]
    if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
        set y [expr {[$macro yMin] - $gap - [$master getHeight]}]
    } else {
        set y [expr {[$macro yMax] + $gap}]
    }
    $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] $y
    lappend port_gates $gate
}
if {[llength $port_gates]} {
    utl::info FLW 971 "[llength $port_gates] SRAM port clock gates placed beside their clock pins"
} else {
    utl::info FLW 972 "no SRAM port clock gate found, none placed at a macro pin"
}

# other clock gates at the root of their branches
# Each is moved to the centre of the flip-flops that it clocks, so that its branch spreads evenly
# from it and the gate, not a buffer ahead of it, is where the branch leaves the trunk.
set gates {}
foreach gate [clock_gates] {
    if {$gate in $port_gates} {
        continue
    }
    lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lappend gates $gate
}
detailed_placement
utl::info FLW 970 "[llength $gates] clock gates placed at the centres of their branches"

# trees
# clk and reg_clk come from their own ports, so each gets a tree of its own. Every flip-flop and both
# clock pins of every SRAM are sinks of one balanced tree, with the clock gates as inner nodes.
# The tree builder's own options are kept with the tools.
source $::env(TOOL_HOOKS)/tree_options.tcl
set clock_buffers $::env(CTS_BUF_LIST)
unset_dont_use $clock_buffers
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $::env(CTS_ROOT_BUF) \
    {*}$tree_options
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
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
handoff_hold_relief 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
handoff_hold_relief 0
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts final"

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
