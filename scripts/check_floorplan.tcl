# targets of the specification
set target_utilization 46.0
set target_aspect 1.4
set least_halo 20.0
set least_channel 60.0
set least_strip 60.0
set top_signal_layer met4
set sram_top_pitch 6.9
set sram_top_offset 0.8
set chain_count 8

set checks 0
set misses 0

proc result {ok text} {
    incr ::checks
    if {$ok} {
        puts "ok    $text"
    } else {
        incr ::misses
        puts "MISS  $text"
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# flow settings

proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            while {[regexp {\$\((\w+)\)} $value -> inner] && [dict exists $settings $inner]} {
                set value [string map [list "\$($inner)" [dict get $settings $inner]] $value]
            }
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        result 0 "flow setting $name is missing"
        return ""
    }
    dict get $::settings $name
}

proc layer_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        return 99
    }
    $layer getRoutingLevel
}

# cells by function, for sky130hd

proc is_flop {inst} {
    regexp {__e?s?e?df} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    regexp {__s(e)?df[a-z]+_\d+$} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# clock port that reaches a clock pin through buffers and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[is_buffer $inst]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# loads behind buffers, for nets that repair has split
proc loads_behind_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend pending [output_net $inst]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc port_loads {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    loads_behind_buffers [$bterm getNet]
}

# the gate that drives a port, looking back through buffers
proc port_driver {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

proc gated_by_scan_mode {inst} {
    if {$inst eq "NULL" || ![regexp {__and2} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            for {set depth 0} {$depth < 100} {incr depth} {
                if {[lsearch [lmap bterm [$net getBTerms] { $bterm getName }] scan_mode] >= 0} {
                    return 1
                }
                set driver [driver_of $net]
                if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    return 0
}

# checks

proc check_settings {} {
    result [expr {[setting FLOORPLAN_UTILIZATION] == $::target_utilization}] \
        "flow setting: starting utilization [setting FLOORPLAN_UTILIZATION]% (target $::target_utilization%)"
    result [expr {[setting FLOORPLAN_ASPECT] == $::target_aspect}] \
        "flow setting: aspect ratio [setting FLOORPLAN_ASPECT] (target $::target_aspect)"
    result [expr {[setting MACRO_HALO] >= $::least_halo}] \
        "flow setting: macro halo [setting MACRO_HALO] um (at least $::least_halo)"
    result [expr {[setting MACRO_CHANNEL] >= $::least_channel}] \
        "flow setting: macro channel [setting MACRO_CHANNEL] um (at least $::least_channel)"
    result [expr {[setting MACRO_STRIP] >= $::least_strip}] \
        "flow setting: strip between SRAM rows and core edge [setting MACRO_STRIP] um (at least $::least_strip)"
    foreach name {MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
        set layer [setting $name]
        result [expr {[layer_level $layer] <= [layer_level $::top_signal_layer]}] \
            "flow setting: $name $layer (at most $::top_signal_layer)"
    }
    foreach name {IO_PLACER_H IO_PLACER_V} {
        set layers [setting $name]
        set highest [tcl::mathfunc::max 0 {*}[lmap layer $layers { layer_level $layer }]]
        result [expr {[llength $layers] && $highest <= [layer_level $::top_signal_layer]}] \
            "flow setting: $name $layers (at most $::top_signal_layer)"
    }
}

proc check_outline {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [um [$core dx]]
    set height [um [$core dy]]
    set aspect [expr {$width / $height}]

    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $area}]
        } elseif {![regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $sram_area) / ($width * $height)}]
    set ::core_width $width

    result [expr {$width > $height && abs($aspect - $::target_aspect) <= 0.1 || $::rows_bind}] \
        [format "outline: core %.1f x %.1f um, aspect %.2f (target %.1f%s)" $width $height $aspect $::target_aspect \
            [expr {$::rows_bind ? ", width set by the SRAM rows" : ""}]]
    set lowest [expr {$::target_utilization - 4.0}]
    set highest [expr {$::target_utilization + 6.0}]
    result [expr {$utilization >= $lowest && $utilization <= $highest}] \
        [format "utilization: cells without taps and SRAMs %.1f%% of the core (%.0f to %.0f%%: target %.0f%%, less where the rows set the width, more for port buffers and repair)" \
            $utilization $lowest $highest $::target_utilization]
}

proc sram_role {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {(^|\.)u_code\.} $name]} {
        return code
    }
    if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        if {[regexp {(^|\.)u_ring\.} $name]} {
            return ring
        }
        if {[regexp {(^|\.)u_held\.} $name]} {
            return held
        }
        if {[regexp {(^|\.)g_bank\[(\d+)\]\.u_bank\.} $name -> - bank]} {
            return bank$bank
        }
    }
    return ""
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set roles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set role [sram_role $inst]
            result [expr {$role ne ""}] "macro [$inst getName] ([[$inst getMaster] getName]) is a known SRAM"
            if {$role ne ""} {
                dict set roles $role $inst
            }
        }
    }
    set banks [llength [lsearch -all -glob [dict keys $roles] bank*]]
    result [expr {[dict exists $roles ring] && [dict exists $roles held] && [dict exists $roles code] && $banks >= 4 && $banks <= 6}] \
        "SRAMs: ring, held, code and $banks banks (4 to 6)"
    set north {ring}
    for {set bank 0} {$bank < $banks - 2} {incr bank} {
        lappend north bank$bank
    }
    set south [list held code bank[expr {$banks - 2}] bank[expr {$banks - 1}]]

    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [$blockage getBBox]
        }
    }

    set ::rows_bind 0
    foreach row {north south} wanted {R0 MX} {
        set insts {}
        foreach role [set $row] {
            if {[dict exists $roles $role]} {
                lappend insts [dict get $roles $role]
            }
        }
        set previous ""
        foreach inst $insts {
            set box [$inst getBBox]
            set name [$inst getName]
            set orient [$inst getOrient]
            result [expr {$orient eq $wanted}] "$row row: $name orientation $orient (target $wanted)"
            result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
                "$row row: $name inside the core"
            set strip [expr {$row eq "north" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
            result [expr {$strip >= $::least_strip - 0.01}] [format "%s row: %s is %.1f um from the core edge (at least %.0f)" $row $name $strip $::least_strip]
            set top [um [$box yMax]]
            set above [expr {$top - floor($top / $::sram_top_pitch) * $::sram_top_pitch}]
            result [expr {abs($above - $::sram_top_offset) < 0.05}] \
                [format "%s row: %s top edge %.2f um, %.2f um above a multiple of %.1f (target %.1f)" $row $name $top $above $::sram_top_pitch $::sram_top_offset]
            set halo [$inst getHalo]
            set halo_ok [expr {$halo ne "NULL"}]
            if {$halo_ok} {
                foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
                    if {[um $side] < $::least_halo - 0.01} {
                        set halo_ok 0
                    }
                }
            }
            result $halo_ok "$row row: $name has a halo of at least $::least_halo um"
            if {$previous ne ""} {
                set west [$previous getBBox]
                set channel [um [expr {[$box xMin] - [$west xMax]}]]
                if {$channel < $::least_channel + 1.0} {
                    set ::rows_bind 1
                }
                result [expr {$channel >= $::least_channel - 0.01}] \
                    [format "%s row: channel %.1f um west of %s (at least %.0f)" $row $channel $name $::least_channel]
                set covered 0
                foreach area $soft {
                    if {[$area xMin] <= [$west xMax] + [dbu_of $::least_halo] && [$area xMax] >= [$box xMin] - [dbu_of $::least_halo] \
                            && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
                        set covered 1
                    }
                }
                result $covered "$row row: soft blockage in the channel west of $name"
            }
            set previous $inst
        }
    }

    # no standard cell inside a halo
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach sram [dict values $roles] {
            set keep [$sram getBBox]
            set margin [dbu_of $::least_halo]
            if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin \
                    && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
                incr intruders
            }
        }
    }
    result [expr {$intruders == 0}] "halos: $intruders standard cells within $::least_halo um of an SRAM"
}

proc dbu_of {microns} {
    expr {round($microns * $::dbu)}
}

proc check_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set sides {}
    foreach pattern {clk rst_n sample_*} { dict set sides $pattern west }
    foreach pattern {handoff_*} { dict set sides $pattern east }
    foreach pattern {reg_* scan_*} { dict set sides $pattern south }

    set wrong {}
    set high {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set side ""
        dict for {pattern edge} $sides {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "met5" || ([$box xMin] > [$die xMin] && [$box xMax] < [$die xMax])} {
                        lappend wrong "$name ($layer, not at the west or east edge on met5)"
                    }
                }
            }
            continue
        }
        incr counted
        if {$side eq ""} {
            lappend wrong "$name (no side given)"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name (not placed)"
            continue
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set edge ""
                if {[$box xMin] <= [$die xMin]} { set edge west }
                if {[$box xMax] >= [$die xMax]} { set edge east }
                if {[$box yMin] <= [$die yMin]} { set edge south }
                if {[$box yMax] >= [$die yMax]} { set edge north }
                if {$edge ne $side} {
                    lappend wrong "$name ($edge, not $side)"
                }
                if {[layer_level [[$box getTechLayer] getName]] > [layer_level $::top_signal_layer]} {
                    lappend high "$name ([[$box getTechLayer] getName])"
                }
            }
        }
    }
    result [expr {$counted > 0 && ![llength $wrong]}] \
        "pins: $counted signal ports on their edges (clocks, reset and sample west, handoff east, register port and scan south)[expr {[llength $wrong] ? ": [lrange $wrong 0 9]" : ""}]"
    result [expr {![llength $high]}] "pins: signal pins on $::top_signal_layer or below[expr {[llength $high] ? ": [lrange $high 0 9]" : ""}]"
}

proc check_wires {} {
    set high 0
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > [layer_level $::top_signal_layer]} {
                incr high
                break
            }
        }
    }
    result [expr {$high == 0}] "wires: $high of $routed routed signal nets above $::top_signal_layer"
}

proc check_scan {} {
    set block [ord::get_db_block]
    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            if {[is_scan_flop $inst]} {
                dict set flops $inst 0
            } else {
                lappend plain [$inst getName]
            }
        }
    }
    result [expr {![llength $plain]}] "scan: [llength $plain] flip-flops without scan[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

    set on_chains 0
    for {set chain 0} {$chain < $::chain_count} {incr chain} {
        set wanted [expr {$chain == $::chain_count - 1 ? "reg_clk" : "clk"}]
        set gate [lindex [port_loads scan_in\[$chain\]] 0]
        set entry_gated [expr {$gate ne "" && [gated_by_scan_mode [$gate getInst]]}]
        set exit_gate [port_driver scan_out\[$chain\]]
        set exit_gated [gated_by_scan_mode $exit_gate]
        result [expr {$entry_gated && $exit_gated}] "scan chain $chain: scan_in\[$chain\] and scan_out\[$chain\] gated by scan_mode"

        # follow the chain from the entry gate to the exit gate
        set length 0
        set clocks {}
        set problem ""
        set last ""
        set net [expr {$gate ne "" ? [output_net [$gate getInst]] : "NULL"}]
        while {$net ne "NULL"} {
            set next ""
            foreach iterm [loads_behind_buffers $net] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                } elseif {[$iterm getInst] eq $exit_gate} {
                    set next exit
                }
            }
            if {$next eq "" || $next eq "exit"} {
                if {$next eq ""} {
                    set problem "broken after [expr {$last eq "" ? "the entry" : [$last getName]}]"
                }
                break
            }
            if {![dict exists $flops $next] || [dict get $flops $next]} {
                set problem "[$next getName] twice or not a scan flip-flop"
                break
            }
            dict set flops $next 1
            incr length
            dict set clocks [clock_source [$next findITerm CLK]] 1
            set last $next
            set net [[$next findITerm Q] getNet]
        }
        incr on_chains $length
        result [expr {$problem eq "" && $length > 0}] "scan chain $chain: $length flip-flops[expr {$problem ne "" ? ", $problem" : ""}]"
        result [expr {[dict keys $clocks] eq $wanted}] "scan chain $chain: clocked by [join [dict keys $clocks] {, }] (target $wanted)"

        # a synchronizer stage feeds the next stage alone, so a chain must not end on it
        if {$last ne ""} {
            set ends_on_stage 0
            foreach iterm [loads_of [[$last findITerm Q] getNet]] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "D" && [is_flop $inst] && $inst ne $last \
                        && [clock_source [$inst findITerm CLK]] eq [clock_source [$last findITerm CLK]] \
                        && [llength [loads_of [[$last findITerm Q] getNet]]] == 2} {
                    set ends_on_stage 1
                }
            }
            result [expr {!$ends_on_stage}] "scan chain $chain: ends on [$last getName], no synchronizer stage"
        }
    }
    set total [dict size $flops]
    result [expr {$total > 0 && $on_chains == $total}] "scan: $on_chains of $total scan flip-flops on the $::chain_count chains"

    set scan_enable [[$block findBTerm scan_en] getNet]
    set direct [llength [loads_of $scan_enable]]
    set reached [llength [loads_behind_buffers $scan_enable]]
    result [expr {$reached >= $total && $direct <= 64}] "scan: scan_en reaches $reached pins through a buffer tree, $direct loads on the port net"
}

proc main {} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_def $::env(FLOORPLAN_DEF)
    set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ::settings [read_settings $::env(FLOW_CONFIG)]

    puts "checking $::env(FLOORPLAN_DEF) and $::env(FLOW_CONFIG)"
    check_settings
    check_macros
    check_outline
    check_pins
    check_wires
    check_scan
}

if {[catch main message]} {
    puts "MISS  the check could not run: $message"
    puts "floorplan check: could not run"
    exit 2
}
puts "floorplan check: $checks checks, $misses misses"
exit [expr {$misses ? 1 : 0}]
