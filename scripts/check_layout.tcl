set checks 0
set failures 0

proc result {ok text {fault ""}} {
    incr ::checks
    if {$ok} {
        puts "ok    $text"
    } else {
        incr ::failures
        puts "FAIL  [expr {$fault eq "" ? $text : $fault}]"
    }
}

proc finish {} {
    puts "layout check: $::checks checks, $::failures failures"
    exit [expr {$::failures ? 1 : 0}]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# An object query of the constraints that finds nothing is recorded, unless it was asked -quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command sta_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sta_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}

if {[info exists ::env(LIB_FILES)]} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
if {[info exists ::env(LAYOUT_DEF)]} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(LAYOUT_DEF)
} else {
    read_db $::env(LAYOUT_ODB)
}
set block [ord::get_db_block]

# constraints of one mode, on ideal clocks as before the tree
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
    set sdc $::env(SDC_FILE)
    set ::unmatched {}
    read_sdc $sdc
    foreach query $::unmatched {
        result 0 "" "$sdc: constraint matches nothing: $query"
    }
    if {![llength $::unmatched]} {
        result 1 "$sdc: every object query of the constraints matches"
    }

    # unconstrained endpoints, and then every other gap that check_setup knows
    foreach {check options} {endpoints -unconstrained_endpoints gaps {}} {
        set listing [file join $::env(REPORT_DIR) [file rootname [file tail $sdc]]_$check.rpt]
        check_setup -verbose {*}$options > $listing
        set file [open $listing]
        set lines [lsearch -all -inline -not [lmap line [split [read $file] "\n"] { string trim $line }] {}]
        close $file

        # inputs that the mode's constraints name as gated off need no delay
        if {$check eq "gaps" && [info exists ::gated_inputs]} {
            set gated [lmap port $::gated_inputs { get_full_name $port }]
            set lines [lmap line $lines { expr {$line in $gated ? [continue] : $line} }]
            if {[llength $lines] == 1 && [string match "*input ports missing set_input_delay*" [lindex $lines 0]]} {
                set lines {}
            }
        }
        foreach line [lrange $lines 0 9] {
            puts "      $line"
        }
        if {$check eq "endpoints"} {
            result [expr {![llength $lines]}] "$sdc: no unconstrained endpoint" \
                "$sdc: unconstrained endpoints, [llength $lines] lines of check_setup in $listing"
        } else {
            result [expr {![llength $lines]}] "$sdc: check_setup finds no gap" \
                "$sdc: check_setup finds gaps, [llength $lines] lines in $listing"
        }
    }
    finish
}

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else { continue } }]
result [expr {[llength $macros] > 0}] "[llength $macros] macros found" "no macro found"
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set place [format "(%.3f, %.3f) %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    result [$inst isPlaced] "macro $name is placed" "macro $name is not placed"
    result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "macro $name at $place lies inside the core" "macro $name at $place lies outside the core"
    result [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$box xMax] % $grid == 0 && [$box yMax] % $grid == 0}] \
        "macro $name on the manufacturing grid" \
        [format "macro %s at %s lies off the manufacturing grid of %.3f um" $name $place [um $grid]]
}
set overlaps 0
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            result 0 "" [string map {\\ {}} "macro [$first getName] overlaps [$second getName]"]
            incr overlaps
        }
    }
}
result [expr {$overlaps == 0}] "no macro overlaps another" "$overlaps pairs of macros overlap"

# supply pins
# Every power and ground pin of every instance, taps and macros included, must be on a supply net of
# its own kind.
set open {}
set crossed {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"]
        if {$net eq "NULL"} {
            lappend open $pin
        } elseif {[$net getSigType] ne $kind} {
            lappend crossed "$pin on [$net getName]"
        }
    }
}
foreach pin [lrange $open 0 9] {
    puts "      unconnected: $pin"
}
result [expr {![llength $open]}] "every supply pin is connected" "[llength $open] supply pins unconnected, first [lindex $open 0]"
foreach pin [lrange $crossed 0 9] {
    puts "      wrong kind: $pin"
}
result [expr {![llength $crossed]}] "every supply pin is on a net of its kind" \
    "[llength $crossed] supply pins on a net of the other kind or a signal net"
finish
