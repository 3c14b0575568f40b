source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [dbu $::env(SPARE_PITCH)]
set halo [dbu $::env(MACRO_HALO)]

# spare gates of a group, all at drive 2 or more but the delay cell, of masters that both kits keep
set group_gates {
    nand2 sky130_fd_sc_hd__nand2_2 2
    nor2 sky130_fd_sc_hd__nor2_2 2
    inv sky130_fd_sc_hd__inv_2 2
    mux2 sky130_fd_sc_hd__mux2_2 1
    a21oi sky130_fd_sc_hd__a21oi_2 1
    o21ai sky130_fd_sc_hd__o21ai_2 1
    xor2 sky130_fd_sc_hd__xor2_2 1
    buf sky130_fd_sc_hd__buf_2 1
    buf4 sky130_fd_sc_hd__buf_4 1
    delay sky130_fd_sc_hd__dlymetal6s2s_1 1
}
set tie_master sky130_fd_sc_hd__conb_1
set reset_flop_master sky130_fd_sc_hd__sdfrtp_1
set set_flop_master sky130_fd_sc_hd__sdfstp_1
set banned [exec sed -n {s/^\(sky130_[a-z0-9_]*\).*/\1/p} $::env(LATE_KIT_BANNED)]
foreach {kind name count} $group_gates {
    if {$name in $banned} {
        utl::error FLW 960 "spare master $name is one that the late kit bans"
    }
}

proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "no master $name"
    }
    return $master
}

# free places
# A grid group stands in the standard-cell area, clear of the SRAMs by twice their halo, of the
# channel blockages and of the handoff region, whose cells are timed to their pins. The cluster
# may come as close as the halo and the core edge, so that it also fits the strips along the edge.
proc keep_outs {margin} {
    set boxes {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
set ::spare_keep_outs(grid) [keep_outs [expr {2 * $halo}]]
set ::spare_keep_outs(cluster) [keep_outs $halo]
set ::spare_edge(grid) [dbu 20]
set ::spare_edge(cluster) [dbu 2]

proc is_free {x y reach kind} {
    set core [[ord::get_db_block] getCoreArea]
    set edge $::spare_edge($kind)
    if {$x - $reach < [$core xMin] + $edge || $x + $reach > [$core xMax] - $edge ||
        $y - $reach < [$core yMin] + $edge || $y + $reach > [$core yMax] - $edge} {
        return 0
    }
    foreach box $::spare_keep_outs($kind) {
        lassign $box x0 y0 x1 y1
        if {$x + $reach > $x0 && $x - $reach < $x1 && $y + $reach > $y0 && $y - $reach < $y1} {
            return 0
        }
    }
    return 1
}

# cluster
# Late fixes land in the control logic, so a denser cluster stands beside the read-data register of
# u_registers, whose D pins a register change reaches, and the register port's address and write
# registers, whose outputs it decodes. Where the two lie more than SPARE_CLUSTER_SPLIT apart, the
# cluster's groups are shared between them, the larger part at the read-data register.
proc anchor {pattern} {
    set x 0
    set y 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [centre $inst] ix iy
            incr x $ix
            incr y $iy
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 962 "no register $pattern found for the spare cluster"
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}
set read_anchor [anchor {^u_registers\.rdata\[}]
set port_anchor [anchor {^u_register_port\.(address\[|write\$)}]
set groups $::env(SPARE_CLUSTER_GROUPS)
if {hypot([lindex $read_anchor 0] - [lindex $port_anchor 0], [lindex $read_anchor 1] - [lindex $port_anchor 1]) \
        > [dbu $::env(SPARE_CLUSTER_SPLIT)]} {
    set parts [list $read_anchor [expr {$groups - $groups / 2}] cluster $port_anchor [expr {$groups / 2}] cluster_gates]
} else {
    set parts [list [list [expr {([lindex $read_anchor 0] + [lindex $port_anchor 0]) / 2}] \
        [expr {([lindex $read_anchor 1] + [lindex $port_anchor 1]) / 2}]] $groups cluster]
}

# Each part's groups stand on small rings around its anchor, at the first free spots. The part at
# the register port, where the registers are on reg_clk, holds gates alone, since a clk flip-flop
# there would need a long clock wire.
set reach [dbu 8]
set cluster_step [dbu $::env(SPARE_CLUSTER_STEP)]
set places {}
foreach {part_anchor part_groups part_kind} $parts {
    lassign $part_anchor anchor_x anchor_y
    set placed 0
    for {set ring 0} {$placed < $part_groups && $ring < 12} {incr ring} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                if {max(abs($dx), abs($dy)) != $ring || $placed >= $part_groups} {
                    continue
                }
                set x [expr {$anchor_x + $dx * $cluster_step}]
                set y [expr {$anchor_y + $dy * $cluster_step}]
                if {[is_free $x $y $reach cluster]} {
                    lappend places [list c[llength $places] $x $y $part_kind]
                    incr placed
                }
            }
        }
    }
    if {$placed < $part_groups} {
        utl::error FLW 963 [format "only %d free places for %d spare groups of the cluster about %.1f %.1f um" $placed $part_groups [microns $anchor_x] [microns $anchor_y]]
    }
}

# grid
# Points of a SPARE_PITCH grid, in line with the centre of the core across and with the middle of
# the band between the SRAM rows up and down, clear of the cluster by a pitch.
set arrangement [sram_arrangement [core_width]]
set band_bottom [$core yMin]
foreach inst [dict get $arrangement south] {
    set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
}
set band_top [$core yMax]
foreach inst [dict get $arrangement north] {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {($band_bottom + $band_top) / 2}]
set steps_x [expr {[$core dx] / $pitch + 1}]
set steps_y [expr {[$core dy] / $pitch + 1}]
set grid {}
for {set row -$steps_y} {$row <= $steps_y} {incr row} {
    for {set column -$steps_x} {$column <= $steps_x} {incr column} {
        set x [expr {$middle_x + $column * $pitch}]
        set y [expr {$middle_y + $row * $pitch}]
        set near_cluster 0
        foreach place $places {
            if {hypot($x - [lindex $place 1], $y - [lindex $place 2]) < $pitch} {
                set near_cluster 1
            }
        }
        if {$near_cluster || ![is_free $x $y $reach grid]} {
            continue
        }
        lappend grid [list $x $y]
    }
}
# A grid group moves to the nearest free place beside an ungated clk sink (a register or a clock
# gate) within SPARE_SNAP of its point, so that its flip-flops join a leaf of the tree nearby.
set ungated_sinks {}
foreach iterm [[port_net clk] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend ungated_sinks [centre [$iterm getInst]]
    }
}
set snap [dbu $::env(SPARE_SNAP)]
set index 0
foreach point $grid {
    lassign $point x y
    set best ""
    set best_distance $snap
    foreach sink $ungated_sinks {
        lassign $sink sink_x sink_y
        foreach offset [list [dbu 12] [dbu -12]] {
            set distance [expr {hypot($sink_x + $offset - $x, $sink_y - $y)}]
            if {$distance < $best_distance && [is_free [expr {$sink_x + $offset}] $sink_y $reach grid]} {
                set best [list [expr {$sink_x + $offset}] $sink_y]
                set best_distance $distance
            }
        }
    }
    if {$best ne ""} {
        lassign $best x y
    }
    lappend places [list [format g%02d $index] $x $y grid]
    incr index
}

# Flip-flops: a reset and a set one in each cluster group that holds flip-flops, and the rest of
# SPARE_FLOPS spread over the grid groups, one or two each.
set grid_groups [llength $grid]
if {$grid_groups == 0} {
    utl::error FLW 964 "no free place for a spare group on the grid"
}
set cluster_flops [expr {2 * [llength [lsearch -all -index 3 $places cluster]]}]
set grid_flops [expr {min(max($::env(SPARE_FLOPS) - $cluster_flops, $grid_groups), 2 * $grid_groups)}]

# clock, scan enable and the clk chains' links
set clock_net [port_net clk]
set ::spare_links {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_scan_flop $master] || [$master findMTerm CLK] eq "NULL"} {
        continue
    }
    if {[clock_source [$inst findITerm CLK]] ne "clk" || [[$inst findITerm SCD] getNet] eq "NULL"} {
        continue
    }
    lappend ::spare_links $inst
}

# the chain link that a flip-flop's scan output feeds: one SCD pin or a scan output gate
proc next_link {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SCD" || ($name eq "A" && [string match scan_out_gate_* [$inst getName]])} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    set iterm [lindex $found 0]
    # a shift pair shares its net between D and SCD and is never split
    set d [[$iterm getInst] findITerm D]
    if {$d ne "NULL" && [$d getNet] eq $net} {
        return ""
    }
    return $iterm
}

# nearest clk flip-flop that can take a spare behind it in its chain
proc splice {spare x y} {
    set best ""
    set best_distance 1e18
    foreach inst $::spare_links {
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance && [next_link [[$inst findITerm Q] getNet]] ne ""} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 965 "no clk chain link for [$spare getName]"
    }
    set net [[$best findITerm Q] getNet]
    set next [next_link $net]
    $next disconnect
    set spare_q [odb::dbNet_create [ord::get_db_block] [$spare getName]_scan_q]
    [$spare findITerm Q] connect $spare_q
    $next connect $spare_q
    [$spare findITerm SCD] connect $net
    [$spare findITerm SCE] connect [[$best findITerm SCE] getNet]
    return $best
}

# groups
# Every input is tied low through the group's tie cell, and the flip-flops' reset or set pin high.
# The gates and tie cells are held against repair and the ECO; the flip-flops stay free for the
# tree builder, which stops at a held sink.
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set row_height [[place_site] getHeight]
set gates_total 0
set flops_total 0
set flops_placed 0
set grid_index 0
set extra_flops [expr {$grid_flops - $grid_groups}]
foreach place $places {
    lassign $place group x y kind
    set cells {}
    foreach {role name count} $group_gates {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend cells [list ${role}_$copy $name gate]
        }
    }
    if {$kind eq "cluster"} {
        lappend cells [list flop_reset $reset_flop_master flop] [list flop_set $set_flop_master flop]
    } elseif {$kind eq "grid"} {
        set flops_here [expr {($grid_index * $extra_flops) % $grid_groups < $extra_flops ? 2 : 1}]
        incr grid_index
        for {set copy 0} {$copy < $flops_here} {incr copy} {
            lappend cells [list flop_reset_$copy $reset_flop_master flop]
        }
        incr flops_placed $flops_here
    }

    set tie [odb::dbInst_create $block [master $tie_master] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    set high [odb::dbNet_create $block spare_${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1

    # two rows of cells about the group's point; detailed placement makes them legal
    set insts [list $tie]
    foreach cell $cells {
        lassign $cell role name type
        set inst [odb::dbInst_create $block [master $name] spare_${group}_$role]
        lappend insts $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            switch [[$iterm getMTerm] getName] {
                RESET_B - SET_B { $iterm connect $high }
                CLK - SCD - SCE {}
                default { $iterm connect $low }
            }
        }
        if {$type eq "gate"} {
            $inst setDoNotTouch 1
            incr gates_total
        } else {
            [$inst findITerm CLK] connect $clock_net
            incr flops_total
        }
    }
    set widths 0
    foreach inst $insts {
        incr widths [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $widths / 4}]
    set offset 0
    set row 0
    foreach inst $insts {
        if {$row == 0 && $offset >= $widths / 2} {
            set row 1
            set offset 0
        }
        $inst setLocation [expr {$left + $offset}] [expr {$y - $row_height + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr offset [[$inst getMaster] getWidth]
    }

    set linked {}
    foreach inst $insts {
        if {[is_scan_flop [$inst getMaster]]} {
            lappend linked "[$inst getName] after [[splice $inst $x $y] getName]"
        }
    }
    puts $report [format "group %s %s at %.1f %.1f cells %d" $group $kind [microns $x] [microns $y] [llength $insts]]
    foreach line $linked {
        puts $report "  chain $line"
    }
}
# supply pins of the new cells, which the layout check at placement requires
global_connect

puts $report [format "spares groups %d cluster %d gates %d flops %d ties %d" [llength $places] \
    $::env(SPARE_CLUSTER_GROUPS) $gates_total $flops_total [llength $places]]
close $report
utl::info FLW 966 [format "spares: %d groups (%d in the cluster), %d gates, %d flip-flops" \
    [llength $places] $::env(SPARE_CLUSTER_GROUPS) $gates_total $flops_total]

# the stitch report again, with the spares in their chains
# Timing-driven placement may have put buffers into a link, which the search passes through.
proc chain_link {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set name [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            if {$name eq "SCD" || ($name eq "A" && [string match scan_out_gate_* [$inst getName]])} {
                dict set found $iterm 1
            } elseif {$name eq "A" && [regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {$name eq "A" && [regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[dict size $found] != 1} {
        return ""
    }
    return [lindex [dict keys $found] 0]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [$block findNet scan_chain_in_$chain]
    set count 0
    set length 0
    set last_place [centre [$block findInst scan_in_gate_$chain]]
    while {1} {
        set link [chain_link $net]
        if {$link eq ""} {
            set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] " " [[[$iterm getInst] getMaster] getName] }]
            utl::error FLW 967 "scan chain $chain breaks at net [$net getName] ($pins)"
        }
        set inst [$link getInst]
        if {[string match scan_out_gate_* [$inst getName]]} {
            break
        }
        set place [centre $inst]
        incr length [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
        set last_place $place
        incr count
        set net [[$inst findITerm Q] getNet]
    }
    set clock [expr {$chain == 7 ? "reg_clk" : "clk"}]
    puts $report [format "chain %d clock %s flops %d length %.0f um" $chain $clock $count [microns $length]]
}
close $report
