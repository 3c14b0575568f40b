foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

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
foreach clock {clk reg_clk} {
    set flops {}
    set srams {}
    set sink_slews {}
    foreach pin [all_registers -clock $clock -clock_pins] {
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

    puts $report [format "%-8s %-6s %-6s %6d %5d %8.3f %8.3f %8.3f %8.3f %8.3f %8s %8.3f %8.3f" \
        $clock $::env(MODE) $::env(CORNER) [llength $all] [llength $srams] \
        [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
        [mean $flops] $sram_mean [tcl::mathfunc::max {*}$sink_slews] [tcl::mathfunc::max {*}$tree_slews]]
}
close $report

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
