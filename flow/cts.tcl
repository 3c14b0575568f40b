utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FLOW_HOOKS)/common.tcl
source $::env(FLOW_HOOKS)/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

# clock wires on the layers they route on
set_wire_rc -clock -layers "$::env(MIN_CLK_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)"

# spare cells lifted
# With SPARE_TREE_LIFT = 1 the spare cells leave the rows while the clock gates are placed and the
# tree is built, and go back to their places afterwards. Left in, they stood where the legalizer put
# the clock gates at the centres of their branches: on the five-lane placement of run s9 the tree of
# clk grew from 529 buffers without spares to 612, two levels deeper and 0.5 ns later, and with the
# spares lifted it had 537.
set lifted {}
if {[info exists ::env(SPARE_TREE_LIFT)] && $::env(SPARE_TREE_LIFT)} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend lifted [list $inst {*}[$inst getLocation] [$inst getOrient]]
            $inst setPlacementStatus NONE
        }
    }
    utl::info FLW 975 "[llength $lifted] spare cells lifted out of the rows for the clock gates and the tree"
}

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
# The tree is built without them, and each is then hung on the ungated leaf net of a clk register
# nearby, or behind a clock buffer of its group's own. Built with them, the spares deepened the whole
# tree of the derivative (637 buffers against 433, and 0.38 ns of skew against 0.22).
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

# The lifted spares go back to their places, and the legalizer moves the tree's buffers and gates off
# them; the spares themselves are held there while it does.
if {[llength $lifted]} {
    foreach entry $lifted {
        lassign $entry inst x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $lifted {
        [lindex $entry 0] setPlacementStatus PLACED
    }
    utl::info FLW 976 "[llength $lifted] spare cells back in their places"
}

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

# A spare takes the leaf of an ungated register within SPARE_LEAF_REACH, so that a spare that a patch
# uses is clocked as the registers around it. A clock gate's net, which may stand high in the tree,
# feeds only the buffer of a group that has no such register near.
# With SPARE_LEAF_SLEW set (ns), a leaf takes a spare only while the worst slew at its sinks at the
# slow corner, by the placement estimate, stays at or under that value with the spare on it, and with
# SPARE_LEAF_SPARES above 0 it takes at most that many spares; the spare then tries the next register
# leaf within reach. On the five-lane tree of run s9 a leaf at 0.218 ns by this estimate read 147 ps at
# tt with the late kit's RC by sign-off, whose limit is 150 ps.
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

# leaf nets of ungated registers within reach of a point, nearest first (lsort keeps the order of
# equals)
proc register_leaves {x y reach} {
    set found {}
    foreach entry $::leaf_sinks {
        lassign $entry inst register sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$register && $distance <= $reach} {
            lappend found [list [[$inst findITerm CLK] getNet] $distance]
        }
    }
    set leaves {}
    set seen {}
    foreach entry [lsort -integer -index 1 $found] {
        set net [lindex $entry 0]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        lappend leaves $entry
    }
    return $leaves
}

# worst slew at the sinks of a net at the slow corner, by the placement estimate
proc leaf_slew {net} {
    estimate_parasitics -placement
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

set ::leaf_sinks $leaf_sinks
set slew_bound [expr {[info exists ::env(SPARE_LEAF_SLEW)] ? $::env(SPARE_LEAF_SLEW) : ""}]
set spares_bound [expr {[info exists ::env(SPARE_LEAF_SPARES)] ? $::env(SPARE_LEAF_SPARES) : 0}]
if {$slew_bound ne ""} {
    set_propagated_clock [all_clocks]
}
set leaf_spares {}
set refused 0
set farthest 0
set far_groups {}
foreach spare $spare_flops {
    lassign [centre $spare] x y
    set taken 0
    foreach entry [register_leaves $x $y [dbu $::env(SPARE_LEAF_REACH)]] {
        lassign $entry net distance
        set count [expr {[dict exists $leaf_spares $net] ? [dict get $leaf_spares $net] : 0}]
        if {$spares_bound > 0 && $count >= $spares_bound} {
            continue
        }
        set clock [$spare findITerm CLK]
        $clock connect $net
        if {$slew_bound ne "" && [leaf_slew $net] > $slew_bound} {
            $clock disconnect
            incr refused
            continue
        }
        dict set leaf_spares $net [expr {$count + 1}]
        set farthest [expr {max($farthest, $distance)}]
        set taken 1
        break
    }
    if {$taken} {
        continue
    }
    regexp {^(spare_[a-z]\d+)_} [$spare getName] -> group
    dict lappend far_groups $group $spare
}
if {$slew_bound ne ""} {
    utl::info FLW 977 [format "%d spare flip-flops on %d register leaves, at most %s a leaf and %.3f ns of slew; %d leaves refused for slew" \
        [expr {[llength $spare_flops] - [llength [concat {*}[dict values $far_groups]]]}] [dict size $leaf_spares] \
        $spares_bound $slew_bound $refused]
}

# A group with no register leaf within reach gets a clock buffer of its own, placed beside the
# nearest ungated register or clock gate and fed from its leaf, so that the leaf takes one more input
# pin and the long wire hangs on the buffer's output. Hung on the far leaf directly, four spare
# flip-flops of the derivative had 225 ps of clock slew at tt against sign-off's 150 ps, and with the
# buffer beside the group, its input wire on the leaf slowed the five-lane handoff registers' clock
# to 355 ps, or on the leaf's own input net added 0.2 ns of skew to the subtrees below it. A
# clkbuf_4 left the far spares at 176 ps, so the buffer is a clkbuf_8.
# A leaf feeds at most SPARE_LEAF_SHARE group buffers (0 for no bound); a further group takes as its
# source the nearest of them within SPARE_LEAF_REACH of its own buffer, so that the leaf's registers
# see no more load. With none that near it takes the leaf after all: a leaf of a clock gate can span
# the die, and in the five-lane layout of run s12 a group buffer fed from another 860 um away left
# 266 ps of clock slew at tt.
set block [ord::get_db_block]
set leaf_feeds {}
foreach {group flops} $far_groups {
    lassign [centre [lindex $flops 0]] x y
    lassign [nearest_sink $x $y 0] best best_distance
    if {$best eq ""} {
        utl::error FLW 973 "no ungated clk leaf for the spares of $group"
    }
    lassign [centre $best] sink_x sink_y
    set feed [[$best findITerm CLK] getNet]
    set fed [expr {[dict exists $leaf_feeds $feed] ? [llength [dict get $leaf_feeds $feed]] : 0}]
    set source $feed
    if {$::env(SPARE_LEAF_SHARE) > 0 && $fed >= $::env(SPARE_LEAF_SHARE)} {
        set source_distance [dbu $::env(SPARE_LEAF_REACH)]
        foreach shared [dict get $leaf_feeds $feed] {
            lassign $shared shared_net shared_x shared_y
            set distance [expr {abs($shared_x - $sink_x) + abs($shared_y - $sink_y)}]
            if {$distance <= $source_distance} {
                set source $shared_net
                set source_distance $distance
            }
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] ${group}_clock]
    $buffer setLocation $sink_x $sink_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set net [odb::dbNet_create $block ${group}_clk]
    dict lappend leaf_feeds $feed [list $net $sink_x $sink_y]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach flop $flops {
        [$flop findITerm CLK] connect $net
    }
}
global_connect
utl::info FLW 974 [format "%d spare flip-flops on ungated register leaves within %.0f um, %d groups behind a clock buffer of their own" \
    [expr {[llength $spare_flops] - [llength [concat {*}[dict values $far_groups]]]}] [microns $farthest] [dict size $far_groups]]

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
