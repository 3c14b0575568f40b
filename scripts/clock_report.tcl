foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# every clock propagated, so that no gate output is left ideal
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
        utl::error FLW 986 "clock [get_property $clock name] is ideal"
    }
}

if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# worst slack of this mode and corner, with the derates
set slacks [open $::env(SLACK_REPORT) a]
puts $slacks [format "%-6s %-6s %8.3f %8.3f" $::env(MODE) $::env(CORNER) [worst_slack -max] [worst_slack -min]]
close $slacks

# enable slack of every clock gate and the worst slack of each port group, with the derates
set gate_slacks {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"] {
    dict set gate_slacks [get_full_name $gate] [get_property [get_pins [get_full_name $gate]/GATE] slack_max]
}
if {![dict size $gate_slacks]} {
    utl::error FLW 982 "no clock gate found"
}

# registers that launch the handoff outputs and that capture handoff_rearm and the sample inputs
set port_groups [dict create \
    handoff_out [get_ports {handoff_valid handoff_code_phase[*] handoff_doppler[*] handoff_early[*] handoff_prompt[*] handoff_late[*] handoff_exponent[*]}] \
    handoff_rearm [get_ports handoff_rearm] \
    sample [get_ports {sample_valid sample_first sample_i[*] sample_q[*]}]]
set port_slacks {}
set port_registers {}
dict for {group ports} $port_groups {
    if {![llength $ports]} {
        utl::error FLW 983 "no port of the $group group found"
    }
    set registers {}
    if {$group eq "handoff_out"} {
        set slack [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_max }]]
        foreach pin [get_fanin -to $ports -startpoints_only -flat] {
            lappend registers {*}[get_cells -quiet -of_objects $pin]
        }
    } else {
        set paths [find_timing_paths -from $ports -group_path_count 1 -sort_by_slack]
        set slack [get_property [lindex $paths 0] slack]
        foreach pin [get_fanout -from $ports -endpoints_only -flat] {
            lappend registers {*}[get_cells -quiet -of_objects $pin]
        }
    }
    set clock_pins {}
    foreach cell [lsort -unique [lmap cell $registers { get_full_name $cell }]] {
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock_pin]} {
            lappend clock_pins {*}$clock_pin
        }
    }
    if {![llength $clock_pins]} {
        utl::error FLW 984 "no register found on the $group ports"
    }
    dict set port_slacks $group $slack
    dict set port_registers $group $clock_pins
}

# the tree's own delays, without the derates of the constraints
unset_timing_derate

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# every pin from the clock port down to the clock pins of the registers and SRAMs
proc clock_network_pins {port} {
    set pins {}
    set nets [get_nets -of_objects [get_ports $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net] {
                lappend pins $pin
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set port_name [get_property [get_property $pin liberty_port] name]
                if {[regexp {__(clkbuf|buf)_\d+$} $master] || ([regexp {__s?dlclkp_} $master] && $port_name eq "CLK")} {
                    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend pins $output
                        lappend next [get_nets -of_objects $output]
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

set report [open $::env(REPORT) a]
set clock_means {}
foreach clock {clk reg_clk} {
    set flops {}
    set srams {}
    set sink_slews {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        # spare flip-flops hang on whichever ungated leaf is nearest and are not the design's registers
        if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend sink_slews [get_property $pin slew_max]
        if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend srams $arrival
        } else {
            lappend flops $arrival
        }
    }
    set all [concat $flops $srams]
    if {![llength $all]} {
        utl::error FLW 980 "no clock pin of a register found on $clock"
    }
    set tree_slews [lmap pin [clock_network_pins $clock] { get_property $pin slew_max }]
    set sram_mean [expr {[llength $srams] ? [format %.3f [mean $srams]] : "-"}]

    dict set clock_means $clock [mean $all]
    dict set clock_spans $clock [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    puts $report [format "%-8s %-6s %-6s %6d %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8s %8.3f %8.3f" \
        $clock $::env(MODE) $::env(CORNER) [llength $all] [llength $srams] \
        [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [mean $flops] $sram_mean [tcl::mathfunc::max {*}$sink_slews] [tcl::mathfunc::max {*}$tree_slews]]
}
close $report

# each clock gate: clock arrival at CLK and GCLK, and the setup slack of its enable
# A gate output without propagated delay would leave its registers timed against an ideal clock.
set gate_report [open $::env(GATE_REPORT) a]
dict for {gate slack} $gate_slacks {
    set clock_arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set gated_arrival [get_property [get_pins $gate/GCLK] arrival_max_rise]
    if {$clock_arrival eq "" || $gated_arrival eq "" || $gated_arrival <= $clock_arrival} {
        utl::error FLW 985 "$gate: GCLK arrival '$gated_arrival' not after CLK arrival '$clock_arrival'"
    }
    puts $gate_report [format "%-6s %-6s %-60s %8.3f %8.3f %8.3f" $::env(MODE) $::env(CORNER) $gate \
        $clock_arrival $gated_arrival $slack]
}
close $gate_report

# port registers against the mean arrival of clk, from which the port budgets count
if {$::env(MODE) eq "func"} {
    set port_report [open $::env(PORT_REPORT) a]
    set clk_mean [dict get $clock_means clk]
    dict for {group pins} $port_registers {
        set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set average [mean $arrivals]
        puts $port_report [format "%-6s %-14s %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $::env(CORNER) $group \
            [llength $pins] $low $average $high $clk_mean [expr {$low - $clk_mean}] [expr {$average - $clk_mean}] \
            [expr {$high - $clk_mean}] [dict get $port_slacks $group]]
    }
    close $port_report
}

# targets of the tree at ss in func: insertion, skew and the count of clock buffers
if {$::env(MODE) eq "func" && $::env(CORNER) eq "ss"} {
    set buffers {}
    foreach pin [clock_network_pins clk] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {__clkbuf_\d+$} [get_property $cell ref_name]]} {
            lappend buffers [get_full_name $cell]
        }
    }
    set buffers [lsort -unique $buffers]
    lassign [dict get $clock_spans clk] low high
    set figures [list insertion_ns [dict get $clock_means clk] $::env(TREE_INSERTION_NS) \
        skew_ns [expr {$high - $low}] $::env(TREE_SKEW_NS) \
        buffers [llength $buffers] $::env(TREE_BUFFERS)]
    set target_report [open $::env(TARGET_REPORT) a]
    foreach {name figure limit} $figures {
        puts $target_report [format "%-4s  clk %-12s %8s  limit %s" [expr {$figure <= $limit ? "ok" : "MISS"}] $name \
            [expr {$name eq "buffers" ? $figure : [format %.3f $figure]}] $limit]
    }
    close $target_report
}

# sram clock pins in func, with the port gate that drives each and its distance from the pin
if {$::env(MODE) eq "func"} {
    set pin_report [open [file rootname $::env(REPORT)]_srams.rpt a]
    set flop_mean 0.0
    set flop_count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set flop_mean [expr {$flop_mean + [get_property $pin arrival_max_rise]}]
            incr flop_count
        }
    }
    set flop_mean [expr {$flop_mean / max(1, $flop_count)}]
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {clk0 clk1} {
            set iterm [$inst findITerm $name]
            set pin [get_pins [$inst getName]/$name]
            set arrival [get_property $pin arrival_max_rise]
            set driver "-"
            set distance -1
            lassign [$iterm getAvgXY] found pin_x pin_y
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set gate [$other getInst]
                    set driver [[$gate getMaster] getName]
                    set box [$gate getBBox]
                    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    set distance [expr {[ord::dbu_to_microns [expr {abs($gate_x - $pin_x) + abs($gate_y - $pin_y)}]]}]
                }
            }
            if {$arrival eq "" || $driver eq "-"} {
                utl::error FLW 981 "[$inst getName]/$name has no arrival or no driver"
            }
            puts $pin_report [format "%-6s %-28s %-5s %8.3f %8.3f %8.3f %-28s %8.1f" $::env(CORNER) \
                [$inst getName] $name $arrival [get_property $pin slew_max] [expr {$arrival - $flop_mean}] \
                [string map {sky130_fd_sc_hd__ {}} $driver] $distance]
        }
    }
    close $pin_report
}
