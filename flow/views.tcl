set corner $::env(CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
set top $::env(DESIGN_NAME)
if {$mode eq "func"} {
    set name ${top}_$corner
} elseif {$mode eq "shift"} {
    set name ${top}_shift_$corner
} else {
    error "VIEW_MODE must be func or shift, not $mode"
}

# only this corner's libraries, so that no arc of the model takes another corner's delays
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(VIEW_SDC)

if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $views/${top}_$corner.spef
}
read_spef $views/${top}_$corner.spef

# timing of this mode at this corner on the extracted wires
set report $views/timing_[expr {$mode eq "func" ? "" : "shift_"}]$corner.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report

write_timing_model -library_name $name $views/$name.lib

# The model's clock tree paths are the earliest and latest arrival at the registers that it takes
# as sinks, which are all registers, spare flip-flops and SRAMs included. A top balances its tree
# against the registers that talk to the block's ports, so the views rule takes the clock tree
# paths from a second model, written with every other register's clock pin disabled. Clock gates
# pass the clock on and stay.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [get_full_name [get_property $clock sources]]
}
set data_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![get_property $pin is_port]} {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
# Find them all first and disable them after, since each change of the timing graph makes the next
# query start the clock search again.
set others {}
foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $port_registers [get_full_name $cell]]} {
        continue
    }
    set gate 0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $out clocks] ne ""} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend others $pin
    }
}
foreach pin $others {
    set_disable_timing $pin
}
set disabled [llength $others]
puts "views: $mode $corner: [dict size $port_registers] port registers, $disabled other register clock pins disabled"
report_clock_latency >> $report
write_timing_model -library_name $name $views/${name}_port_registers.lib

# The same model with ideal clocks, from which the views rule takes the groups of the inputs that
# are bounded without clock latency (the resets; see flow/model_splice.py). Each ideal clock gets the
# least slew of the propagated one at the registers that those inputs reach, since the recovery
# time grows as the clock edge gets faster.
set bounded_registers {}
foreach pin [get_fanout -from [get_ports $::env(BOUNDED_PORTS)] -endpoints_only] {
    if {![get_property $pin is_port]} {
        dict set bounded_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set transitions {}
foreach clock [all_clocks] {
    set least ""
    foreach pin [get_pins -hierarchical * -filter "is_register_clock"] {
        if {[dict exists $bounded_registers [get_full_name [get_cells -of_objects $pin]]]
            && [lsearch -exact [get_property $pin clocks] $clock] >= 0} {
            set slew [get_property $pin slew_min_rise]
            if {$least eq "" || $slew < $least} {
                set least $slew
            }
        }
    }
    if {$least ne ""} {
        lappend transitions $clock $least
    }
}
unset_propagated_clock [all_clocks]
foreach {clock transition} $transitions {
    set_clock_transition $transition $clock
    puts [format "views: %s: ideal clock transition %.3f ns" [get_name $clock] $transition]
}
write_timing_model -library_name $name $views/${name}_ideal_clocks.lib
