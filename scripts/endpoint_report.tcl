foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(MODE_SDC)
if {[info exists ::env(RC_RULES)] && $::env(RC_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(SPEF)
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set near $::env(NEAR_NS)

# classes, the first that matches
# Endpoints are read by their cell name and starts by theirs, so a path counts once.
proc path_class {start end} {
    set start_cell [expr {[get_property $start is_port] ? "" : [get_full_name [get_cells -of_objects $start]]}]
    set end_cell [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
    if {$start_cell eq "" || $end_cell eq ""} {
        return port
    }
    if {[string match sky130_fd_sc_hd__sdlclkp* [get_property [get_cells -of_objects $end] ref_name]]} {
        return gate_enable
    }
    if {[string match *u_macro $start_cell]} {
        return sram_read
    }
    set wrapper {^(g_bank\[[0-9]\]\.u_bank|u_ring|u_held|u_code)\.}
    if {[regexp "${wrapper}p\[01\]_" $end_cell] || [regexp "${wrapper}p1_rdata" $start_cell]} {
        return transport
    }
    if {[regexp {u_butterfly\.(cosine|sine)_(high|low)} $end_cell]} {
        return butterfly_product
    }
    if {[string match *u_butterfly.* $end_cell]} {
        return butterfly_sum
    }
    if {[string match u_fill.product_* $end_cell]} {
        return fill_product
    }
    if {[regexp {^u_detect\.(high_high|high_low|low_low)_} $end_cell]} {
        return detect_square
    }
    return other
}

set classes {port gate_enable sram_read transport butterfly_product butterfly_sum fill_product detect_square other}
foreach class $classes {
    set failing($class) 0
    set close($class) 0
    set worst($class) ""
    set worst_end($class) -
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near]
if {[llength $paths] >= 100000} {
    utl::error FLW 980 "more than 100000 endpoints within $near ns, the report would be cut off"
}

set ends [open $::env(ENDPOINTS) w]
puts $ends "slack_ns\tclass\tendpoint\tstartpoint"
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    if {$slack < 0} {
        incr failing($class)
    } else {
        incr close($class)
    }
    if {$worst($class) eq "" || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_end($class) [get_full_name $end]
    }
    puts $ends [format "%.3f\t%s\t%s\t%s" $slack $class [get_full_name $end] [get_full_name $start]]
}
close $ends

set report [open $::env(REPORT) w]
puts $report [format "%-18s %7s %7s %9s  %s" class failing near worst_ns worst_endpoint]
set total_failing 0
set total_close 0
foreach class $classes {
    set shown [expr {$worst($class) eq "" ? "-" : [format %.3f $worst($class)]}]
    puts $report [format "%-18s %7d %7d %9s  %s" $class $failing($class) $close($class) $shown $worst_end($class)]
    incr total_failing $failing($class)
    incr total_close $close($class)
}
puts $report [format "%-18s %7d %7d" all $total_failing $total_close]
close $report
