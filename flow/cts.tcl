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

# spare flip-flops
# The tree is built without them, and each is then hung on the ungated leaf net of the nearest clk
# register or clock gate, beside which the spare groups stand. Built with them, the spares deepened
# the whole tree of the derivative (637 buffers against 433, and 0.38 ns of skew against 0.22).
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
        lappend spare_flops $inst
    }
}

set clock_buffers $::env(CTS_BUF_LIST)
unset_dont_use $clock_buffers
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $::env(CTS_ROOT_BUF) \
    {*}$tree_options
report_cts -out_file $::env(REPORTS_DIR)/4_cts_tree.rpt
set_dont_use $clock_buffers

proc ungated_clk_leaf {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(clk)?buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set leaf_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    set register [is_scan_flop [$inst getMaster]]
    set sink [expr {$register || [regexp {__s?dlclkp_} [[$inst getMaster] getName]]}]
    if {$sink && $clock ne "NULL" && [$clock getNet] ne "NULL" && [ungated_clk_leaf $clock]} {
        lappend leaf_sinks [list $inst $register {*}[centre $inst]]
    }
}

# A leaf of registers within SPARE_LEAF_REACH is taken first, since a clock gate's net may stand
# high in the tree, and a spare that the patch uses should be clocked as the registers around it.
proc nearest_sink {x y registers_only} {
    set best ""
    set best_distance 1e18
    foreach entry $::leaf_sinks {
        lassign $entry inst register sink_x sink_y
        if {$registers_only && !$register} {
            continue
        }
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    list $best $best_distance
}
set ::leaf_sinks $leaf_sinks
set farthest 0
set on_gates 0
foreach spare $spare_flops {
    lassign [centre $spare] x y
    lassign [nearest_sink $x $y 1] best best_distance
    if {$best eq "" || $best_distance > [dbu $::env(SPARE_LEAF_REACH)]} {
        lassign [nearest_sink $x $y 0] best best_distance
        incr on_gates
    }
    if {$best eq ""} {
        utl::error FLW 973 "no ungated clk leaf for [$spare getName]"
    }
    set farthest [expr {max($farthest, $best_distance)}]
    [$spare findITerm CLK] connect [[$best findITerm CLK] getNet]
}
utl::info FLW 974 [format "%d spare flip-flops hung on ungated clk leaves, %d beside a clock gate, the farthest %.0f um from its sink" \
    [llength $spare_flops] $on_gates [microns $farthest]]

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
