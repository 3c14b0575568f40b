set out $::env(ECO_DIR)
set late_kit $::env(LATE_KIT_DIR)

# closed layout, both corners
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Antenna diodes that abut a tie cell, against the tie cell's padding (flow/padding.tcl), stay free
# in every round. The closed layout of the five-lane block left one, and check_placement stopped
# the ECO on it.
set padding_breakers {}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        lappend ties [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        continue
    }
    set box [$inst getBBox]
    foreach tie $ties {
        if {[$tie yMin] == [$box yMin] && [$box xMin] < [$tie xMax] + $site_width && [$box xMax] > [$tie xMin] - $site_width} {
            dict set padding_breakers [$inst getName] 1
        }
    }
}
utl::info ECO 24 "[dict size $padding_breakers] antenna diodes abut a tie cell and stay free"

# both modes, behind the built tree
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set scenes {func_ss func_ff shift_ss shift_ff}
foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
}

# late kit release
# Delay cells that the release bans have no allowed cell of their own family. They become the
# shortest delay cell, which the list names.
source $late_kit/setRC.tcl
set banned {}
set shortest_delay ""
set list_file [open $late_kit/banned.txt]
foreach line [split [read -nonewline $list_file] \n] {
    if {[regexp {^(\S+)\s*#\s*(.*)$} $line -> cell reason]} {
        dict set banned $cell $reason
        regexp {^delay cell, .* of (\S+)$} $reason -> shortest_delay
    }
}
close $list_file
if {[dict size $banned] == 0} {
    utl::error ECO 1 "no banned cell in $late_kit/banned.txt"
}

# Repair adds plain buffers only, as at closure, and no cell of another supply.
set_dont_use [concat [dict keys $banned] \
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__bufbuf_* \
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*]

# Setup is repaired to 0.1 ns rather than to zero, because sign-off extracts and times the layout
# in sessions of its own.
set setup_margin 0.1
set hold_margin 0.05

# extracted wires at the late kit's rules, slow corner on max and fast on min
proc read_extracted {stem} {
    foreach {corner rules} {ss max ff min} {
        extract_parasitics -ext_model_file $::late_kit/rules.openrcx.sky130A.$rules.calibre
        write_spef ${stem}_$corner.spef
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner ${stem}_$corner.spef
        }
    }
}

proc report_state {title} {
    utl::info ECO 10 $title
    foreach scene $::scenes {
        utl::info ECO 11 [format "%-9s setup %7.3f  hold %7.3f  tns %9.3f" $scene \
            [worst_slack -scene $scene -max] [worst_slack -scene $scene -min] \
            [total_negative_slack -scene $scene -max]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc margins_met {} {
    foreach scene $::scenes {
        if {[worst_slack -scene $scene -max] < $::setup_margin || [worst_slack -scene $scene -min] < $::hold_margin} {
            return 0
        }
    }
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] == 0}
}

# masters, places and net pins, against which a round's changes are found
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { iterm_name $iterm }]
}

proc snapshot {} {
    set state {master {} location {} pins {}}
    foreach inst [$::block getInsts] {
        dict set state master [$inst getName] [[$inst getMaster] getName]
        dict set state location [$inst getName] [$inst getLocation]
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial]} {
            dict set state pins [$net getName] [net_pins $net]
        }
    }
    return $state
}

proc changed_since {state} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $state master $name] || [dict get $state master $name] ne [[$inst getMaster] getName]} {
            dict set changed $name 1
        }
    }
    return $changed
}

# Only resized and new cells move, because every other cell is locked while they are legalized.
# Nets whose pins changed or moved lose their wires and are routed again.
proc reroute_changes {state round} {
    set changed [changed_since $state]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]] &&
            ![dict exists $::padding_breakers [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set dirty [expr {![dict exists $state pins $name] || [dict get $state pins $name] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $changed [$inst getName]] || [dict get $state location [$inst getName]] ne [$inst getLocation]} {
                set dirty 1
            }
        }
        if {$dirty && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    utl::info ECO 22 "round $round: [dict size $changed] cells changed, $rerouted nets to reroute"
    global_route -end_incremental

    # Antennas are repaired on the detailed routes only, with bridges first. A diode repair of the
    # global routes at a margin of 30 added 1,625 diodes, half the changed-cell limit.
    set ::all_args [list -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $::out/route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
    detailed_route {*}$::all_args
    source flow/post_detail_route.tcl
}

# Filler cells and metal fill are taken out for each round and put back before it is timed, since
# the fill's coupling counts in sign-off's extraction.
proc remove_fill {} {
    set fills [$::block getFills]
    foreach fill $fills {
        odb::dbFill_destroy $fill
    }
    remove_fillers
    return [llength $fills]
}

proc fill_and_time {round} {
    filler_placement sky130_fd_sc_hd__fill_*
    density_fill -rules $::env(PLATFORM_DIR)/fill.json
    global_connect
    read_extracted $::out/round_$round
    report_state "round $round routed and filled"
}

proc repair {} {
    repair_design
    repair_timing -setup -setup_margin $::setup_margin \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves
    # Ends that meet the hold margin get no padding against coupling, which no sign-off limit asks for.
    repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves
}

read_extracted $out/start
report_state "closed layout at the late kit's RC"
set start [snapshot]

utl::info ECO 20 "[remove_fill] fill shapes removed"
source flow/pre_global_route.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# round 1: banned cells to the next drive of their family that the late kit keeps
proc allowed_twin {name} {
    global banned shortest_delay
    set db [ord::get_db]
    regexp {^(.*)_(\d+)$} $name -> family drive
    foreach size {1 2 4 6 8 12 16} {
        if {$size <= $drive || [dict exists $banned ${family}_$size]} {
            continue
        }
        set twin [$db findMaster ${family}_$size]
        if {$twin ne "NULL"} {
            return $twin
        }
    }
    if {[string match "delay cell*" [dict get $banned $name]] && $shortest_delay ne ""} {
        return [$db findMaster $shortest_delay]
    }
    utl::error ECO 2 "$name has no twin that the late kit keeps"
}

global_route -start_incremental
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $banned $master]} {
        $inst swapMaster [allowed_twin $master]
        incr swapped
    }
}
utl::info ECO 21 "$swapped banned instances swapped"
report_state "banned cells swapped, wires of the closed layout"
repair
reroute_changes $start 1
fill_and_time 1

# further rounds on the routed wires while a margin is missed
for {set round 2} {$round <= 3 && ![margins_met]} {incr round} {
    remove_fill
    set before [snapshot]
    global_route -start_incremental
    repair
    set changes [dict size [changed_since $before]]
    reroute_changes $before $round
    fill_and_time $round
    if {$changes == 0} {
        break
    }
}
if {![margins_met]} {
    utl::warn ECO 23 "the routed ECO misses a margin of setup, hold, slew, capacitance or fanout"
}
check_antennas -report_file $out/antennas.rpt
check_placement -verbose

# database, DEF and netlist
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells $physical_only $out/bodensee_acq.v

# changes against the closed layout, fillers aside
# Antenna diodes count as added cells. A resized cell that legalization moved counts as moved too.
proc is_filler {master} {
    expr {[[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"}
}

set counts {added 0 removed 0 resized 0 moved 0}
set list_file [open $out/changes.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_filler $master]} {
        continue
    }
    if {![dict exists $start master $name]} {
        dict incr counts added
        puts $list_file "added $name $master"
        continue
    }
    if {[dict get $start master $name] ne $master} {
        dict incr counts resized
        puts $list_file "resized $name [dict get $start master $name] $master"
    }
    if {[dict get $start location $name] ne [$inst getLocation]} {
        dict incr counts moved
        puts $list_file "moved $name $master"
    }
}
dict for {name master} [dict get $start master] {
    if {![is_filler $master] && [$block findInst $name] eq "NULL"} {
        dict incr counts removed
        puts $list_file "removed $name $master"
    }
}
close $list_file
utl::info ECO 30 "changes: $counts"
