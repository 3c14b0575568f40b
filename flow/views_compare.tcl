set side $::env(COMPARE_SIDE)
set top $::env(DESIGN_NAME)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {$side eq "flat"} {
    read_db $::env(LAYOUT_ODB)
    read_spef $::env(VIEW_SPEF)
} elseif {$side eq "model"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(MODEL_LEF)
    read_liberty $::env(MODEL_LIB)
    # a wrapper with the block's ports, declared as the hand-off netlist declares them, each joined
    # to the cell's pin of the same name
    set wrapper [file join [file dirname $::env(COMPARE_OUT)] wrapper_${top}.v]
    set netlist [open $::env(VIEW_NETLIST)]
    set text [read $netlist]
    close $netlist
    set decls {}
    set names {}
    foreach {decl dir range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        lappend decls "  $dir $range$name;"
        lappend names $name
    }
    if {[llength $names] == 0} {
        error "no port declarations in $::env(VIEW_NETLIST)"
    }
    set conns {}
    foreach name $names {
        lappend conns "    .$name\($name\)"
    }
    set out [open $wrapper w]
    puts $out "module ${top}_wrapper ([join $names {, }]);"
    puts $out [join $decls "\n"]
    puts $out "  $top u_block (\n[join $conns ",\n"]\n  );"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design ${top}_wrapper
} else {
    error "COMPARE_SIDE must be flat or model, not $side"
}
read_sdc $::env(COMPARE_SDC)
if {$side eq "flat"} {
    # the conditions inside the block under which the model was written (the SRAM derates)
    read_sdc $::env(INSIDE_SDC)
}

# one line a port, clock, check and data edge at the port: "arc PORT CLOCK CHECK EDGE SLACK"
set out [open $::env(COMPARE_OUT) w]
proc worst {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
set clock_ports {}
foreach clock $clocks {
    lappend clock_ports [get_full_name [get_property [get_clocks $clock] sources]]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
        lappend data_inputs [get_name $port]
    }
}
set data_inputs [lsort $data_inputs]
set data_outputs {}
foreach port [all_outputs] {
    lappend data_outputs [get_name $port]
}
set data_outputs [lsort $data_outputs]

foreach port $data_inputs {
    foreach clock $clocks {
        foreach {check delay} {setup max hold min} {
            foreach edge {rise fall} {
                set slack [worst -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
                if {$slack ne ""} {
                    puts $out [format "arc %s %s %s %s %.4f" $port $clock $check $edge $slack]
                }
            }
        }
    }
}
foreach port $data_outputs {
    foreach clock $clocks {
        foreach {check delay} {max max min min} {
            foreach edge {rise fall} {
                set slack [worst -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
                if {$slack ne ""} {
                    puts $out [format "arc %s %s %s %s %.4f" $port $clock $check $edge $slack]
                }
            }
        }
    }
}

proc clock_gate {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin clocks] ne ""} {
            return 1
        }
    }
    return 0
}

# clock insertion, at the rising edge that the registers take
if {$side eq "flat"} {
    # the registers that the ports reach under this mode's case analysis: the ends of the inputs'
    # paths and the starts of the outputs' paths; clock gates, which pass the clock on, are left out
    foreach clock $clocks {
        set sinks {}
        foreach path_end [find_timing_paths -from [get_ports $data_inputs] -to [get_clocks $clock] \
                              -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path_end endpoint_clock_pin]
            if {$pin ne "" && [get_property $pin is_register_clock] && ![clock_gate [get_cells -of_objects $pin]]} {
                dict set sinks [get_full_name $pin] 1
            }
        }
        foreach path_end [find_timing_paths -from [get_clocks $clock] -to [get_ports $data_outputs] \
                              -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
            set start [get_property $path_end startpoint]
            set cell [get_cells -of_objects $start]
            if {[clock_gate $cell]} {
                continue
            }
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
                dict set sinks [get_full_name $pin] 1
            }
        }
        set lo ""
        set hi ""
        set lo_pin ""
        set hi_pin ""
        foreach name [dict keys $sinks] {
            set pin [get_pins $name]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$lo eq "" || $early < $lo} { set lo $early; set lo_pin $name }
            if {$hi eq "" || $late > $hi} { set hi $late; set hi_pin $name }
        }
        if {$lo ne ""} {
            puts $out [format "insertion %s min %.4f %s" $clock $lo $lo_pin]
            puts $out [format "insertion %s max %.4f %s" $clock $hi $hi_pin]
        }
        puts $out [format "sinks %s %d" $clock [dict size $sinks]]
    }
} else {
    # the arrival and slew at the model's clock pins; the clock tree paths that the model carries
    # are looked up in its tables at this slew
    foreach clock $clocks {
        set pin [get_pins u_block/[get_name [get_property [get_clocks $clock] sources]]]
        puts $out [format "clock_pin %s %s min %.4f %.4f" $clock [get_name $pin] \
                       [get_property $pin arrival_min_rise] [get_property $pin slew_min_rise]]
        puts $out [format "clock_pin %s %s max %.4f %.4f" $clock [get_name $pin] \
                       [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
}
close $out
