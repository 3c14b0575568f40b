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

# tolerances on the placed layout
set aspect_tolerance 0.05
set least_utilization 45.5
set most_utilization 52.0

set checks 0
set misses 0

# the arrangement rule and the helpers it needs, shared with the macro placement and the pin plan;
# the procedures below take the place of the flow's where the names are the same
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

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

# export lines of a settings file and of the files it includes from its own folder, later lines
# overriding earlier ones, as make reads them
proc read_settings {path {settings {}}} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*include\s} $line] && [regexp {([\w.]+\.mk)\s*$} $line -> included]} {
            set settings [read_settings [file join [file dirname $path] $included] $settings]
        } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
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

# inputs on a net, antenna diodes aside
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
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

# A port gate is any two-input AND form, since repair remaps them (a nor2b with an inverted scan_mode
# at 90 MHz). The polarity is traced by the scan chain check of the netlist.
proc gated_by_scan_mode {inst} {
    if {$inst eq "NULL" || ![regexp {__(n?and2b?|n?or2b?)_\d+$} [[$inst getMaster] getName]]} {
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

    result [expr {$width > $height && abs($aspect - $::target_aspect) <= $::aspect_tolerance * $::target_aspect}] \
        [format "outline: core %.1f x %.1f um, aspect %.3f (target %.1f within %.0f%%, wider than tall)" \
            $width $height $aspect $::target_aspect [expr {100 * $::aspect_tolerance}]]
    result [expr {$utilization >= $::least_utilization && $utilization <= $::most_utilization}] \
        [format "utilization: placed cells without taps and fill, and SRAMs, %.1f%% of the core (%.1f to %.0f%%: target %.0f%%, more after placement adds port buffers and repair)" \
            $utilization $::least_utilization $::most_utilization $::target_utilization]
}

proc dbu_of {microns} {
    expr {round($microns * $::dbu)}
}

proc site_width {} {
    set rows [[ord::get_db_block] getRows]
    if {![llength $rows]} {
        error "the DEF has no rows"
    }
    um [[[lindex $rows 0] getSite] getWidth]
}

proc on_sites {microns} {
    expr {ceil($microns / [site_width] - 1e-6) * [site_width]}
}

proc macro_widths {insts} {
    set width 0.0
    foreach inst $insts {
        set width [expr {$width + [um [[$inst getMaster] getWidth]]}]
    }
    return $width
}

# channel that the core width leaves in a row, rounded down to whole sites
proc row_channel {insts} {
    set core [[ord::get_db_block] getCoreArea]
    set spare [expr {[um [$core dx]] - [sram_row_west_gap $insts] - [on_sites [setting MACRO_HALO]] - [macro_widths $insts]}]
    expr {floor($spare / ([llength $insts] - 1) / [site_width] + 1e-6) * [site_width]}
}

# orientation, core, top edge and halo of one SRAM
proc check_macro {label inst wanted} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    result [expr {$orient eq $wanted}] "$label: $name orientation $orient (target $wanted)"
    result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
        "$label: $name inside the core"

    set top [um [$box yMax]]
    set above [expr {$top - floor($top / $::sram_top_pitch) * $::sram_top_pitch}]
    result [expr {abs($above - $::sram_top_offset) < 0.05}] \
        [format "%s: %s top edge %.2f um, %.2f um above a multiple of %.1f (target %.1f)" \
            $label $name $top $above $::sram_top_pitch $::sram_top_offset]

    set halo [$inst getHalo]
    set halo_ok [expr {$halo ne "NULL"}]
    if {$halo_ok} {
        foreach side [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
            if {[um $side] < $::least_halo - 0.01} {
                set halo_ok 0
            }
        }
    }
    result $halo_ok "$label: $name has a halo of at least $::least_halo um"
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_width [um [$core dx]]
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
        "SRAMs: ring, held, code and $banks banks ([expr {$banks - 1}] lanes, 4 to 6 banks)"

    # rows by the arrangement rule that the macro placement and the pin plan use (flow/common.tcl)
    set ::band_ring ""
    set north {}
    set south {}
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macros
        }
    }
    if {[dict size $roles] == $macros && [dict exists $roles ring] && [dict exists $roles held] && [dict exists $roles code] && $banks >= 2} {
        foreach name {MACRO_HALO MACRO_CHANNEL RING_WEST_GAP} {
            set ::env($name) [setting $name]
        }
        if {[dict exists $::settings SRAM_ARRANGEMENT]} {
            set ::env(SRAM_ARRANGEMENT) [setting SRAM_ARRANGEMENT]
        }
        set arrangement [sram_arrangement $core_width]
        set north [dict get $arrangement north]
        set south [dict get $arrangement south]
        set ::band_ring [lindex [dict get $arrangement band] 0]
        result 1 [format "SRAM rows by the arrangement rule%s: north %s, south %s, band %s" \
            [expr {[dict exists $::settings SRAM_ARRANGEMENT] ? " (SRAM_ARRANGEMENT [setting SRAM_ARRANGEMENT])" : ""}] \
            [lmap inst $north {sram_role $inst}] [lmap inst $south {sram_role $inst}] [lmap inst [dict get $arrangement band] {sram_role $inst}]]
    } else {
        result 0 "SRAM rows: the arrangement rule needs the ring, held and code memories, two banks or more and no unknown macro"
    }

    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [$blockage getBBox]
        }
    }

    # rows
    foreach row {north south} wanted {R0 MX} {
        set insts [set $row]
        set channel [expr {[llength $insts] > 1 ? [row_channel $insts] : 0.0}]
        set previous ""
        foreach inst $insts {
            set box [$inst getBBox]
            set name [$inst getName]
            check_macro "$row row" $inst $wanted

            set strip [expr {$row eq "north" ? [um [expr {[$core yMax] - [$box yMax]}]] : [um [expr {[$box yMin] - [$core yMin]}]]}]
            set widest [expr {$::least_strip + $::sram_top_pitch}]
            result [expr {$strip >= $::least_strip - 0.01 && $strip < $widest}] \
                [format "%s row: %s is %.1f um from the core edge (%.0f to %.1f)" $row $name $strip $::least_strip $widest]

            if {$previous eq "" && [sram_role $inst] eq "ring"} {
                set west_gap [um [expr {[$box xMin] - [$core xMin]}]]
                set least_gap [setting RING_WEST_GAP]
                result [expr {$west_gap >= $least_gap - 0.01 && $west_gap < $least_gap + [site_width]}] \
                    [format "%s row: ring %s is %.1f um from the west core edge (%.0f, for capture's registers at its port-0 face)" \
                        $row $name $west_gap $least_gap]
            }
            if {$previous ne ""} {
                set west [$previous getBBox]
                set gap [um [expr {[$box xMin] - [$west xMax]}]]
                result [expr {$gap >= $::least_channel - 0.01 && abs($gap - $channel) < [site_width]}] \
                    [format "%s row: channel %.1f um west of %s (at least %.0f, %.1f from the core width)" \
                        $row $gap $name $::least_channel $channel]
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

    # centre band between the rows' halos
    set halo [setting MACRO_HALO]
    set ::band_bottom [um [$core yMin]]
    foreach inst $south {
        set ::band_bottom [expr {max($::band_bottom, [um [[$inst getBBox] yMax]] + $halo)}]
    }
    set ::band_top [um [$core yMax]]
    foreach inst $north {
        set ::band_top [expr {min($::band_top, [um [[$inst getBBox] yMin]] - $halo)}]
    }

    # ring at the band's west end
    if {$::band_ring ne ""} {
        check_macro ring $::band_ring R0
        set box [$::band_ring getBBox]
        set name [$::band_ring getName]
        set channel [setting MACRO_CHANNEL]
        set below [expr {[um [$box yMin]] - $halo - $::band_bottom}]
        set above [expr {$::band_top - [um [$box yMax]] - $halo}]
        result [expr {$below >= 0 && $above >= 0}] \
            [format "ring: %s and its halo in the centre band (y %.1f to %.1f um)" $name $::band_bottom $::band_top]
        set west_gap [um [expr {[$box xMin] - [$core xMin]}]]
        set least_gap [setting RING_WEST_GAP]
        result [expr {$west_gap >= $least_gap - 0.01 && $west_gap < $least_gap + $channel}] \
            [format "ring: %s is %.1f um from the west core edge (%.0f to %.0f, at the band's west end)" \
                $name $west_gap $least_gap [expr {$least_gap + $channel}]]
        result [expr {$above >= $channel - 0.01}] \
            [format "ring: %.1f um clear between the halos of %s and the north row (at least %.0f)" $above $name $channel]
        result [expr {$below >= $channel - 0.01}] \
            [format "ring: %.1f um clear between the halos of %s and the south row (at least %.0f)" $below $name $channel]
    }

    # pin channels of the south row, either side of the code memory
    set ::scan_channel {}
    set ::register_channel {}
    if {[llength $south] >= 3} {
        lassign $south held code bank
        set ::scan_channel [list [um [[$held getBBox] xMax]] [um [[$code getBBox] xMin]]]
        set ::register_channel [list [um [[$code getBBox] xMax]] [um [[$bank getBBox] xMin]]]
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

proc listed {names} {
    expr {[llength $names] ? ": [lrange $names 0 9]" : ""}
}

proc check_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set sides {}
    foreach pattern {clk rst_n sample_*} { dict set sides $pattern west }
    foreach pattern {handoff_*} { dict set sides $pattern east }
    foreach pattern {reg_* scan_*} { dict set sides $pattern south }
    set halo [setting MACRO_HALO]
    if {$::band_ring ne ""} {
        set ring_bottom [expr {[um [[$::band_ring getBBox] yMin]] - $halo}]
        set ring_top [expr {[um [[$::band_ring getBBox] yMax]] + $halo}]
    }

    set wrong {}
    set supply {}
    set supplies 0
    set outside_band {}
    set ring_side {}
    set off_channel {}
    set high {}
    set counted 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            incr supplies
            set edges {}
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {[$box xMin] <= [$die xMin]} {
                        dict set edges west 1
                    } elseif {[$box xMax] >= [$die xMax]} {
                        dict set edges east 1
                    } else {
                        lappend supply "$name (inside the die)"
                    }
                    if {$layer ne "met5"} {
                        lappend supply "$name ($layer)"
                    }
                }
            }
            if {[dict size $edges] < 2} {
                lappend supply "$name (not at both edges)"
            }
            continue
        }
        incr counted
        set side ""
        dict for {pattern edge} $sides {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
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
                set bottom [um [$box yMin]]
                set top [um [$box yMax]]
                set middle [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
                if {$side in {west east} && ($bottom < $::band_bottom - 0.01 || $top > $::band_top + 0.01)} {
                    lappend outside_band [format "%s (y %.1f)" $name $bottom]
                }
                if {$::band_ring ne "" && [string match sample_* $name] && $top > $ring_bottom + 0.01} {
                    lappend ring_side [format "%s (y %.1f, not below the ring)" $name $bottom]
                }
                if {$::band_ring ne "" && $name in {clk rst_n} && $bottom < $ring_top - 0.01} {
                    lappend ring_side [format "%s (y %.1f, not above the ring)" $name $bottom]
                }
                foreach {pattern channel} [list reg_* $::register_channel scan_* $::scan_channel] {
                    if {[string match $pattern $name] && ![llength $channel]} {
                        lappend off_channel "$name (no channel)"
                    } elseif {[string match $pattern $name] && ($middle < [lindex $channel 0] || $middle > [lindex $channel 1])} {
                        lappend off_channel [format "%s (x %.1f)" $name $middle]
                    }
                }
            }
        }
    }
    result [expr {$counted > 0 && ![llength $wrong]}] \
        "pins: $counted signal ports on their edges (clk, rst_n and sample west, handoff east, register port and scan south)[listed $wrong]"
    result [expr {![llength $outside_band]}] \
        [format "pins: west and east ports inside the centre band (y %.1f to %.1f um)%s" $::band_bottom $::band_top [listed $outside_band]]
    if {$::band_ring ne ""} {
        result [expr {![llength $ring_side]}] \
            [format "pins: sample ports below the ring's halo (y up to %.1f um), clk and rst_n above it (y from %.1f um)%s" \
                $ring_bottom $ring_top [listed $ring_side]]
    }
    result [expr {[llength $::register_channel] && ![llength $off_channel]}] \
        "pins: register port in the south row's channel east of the code memory, scan in the one west of it[listed $off_channel]"
    result [expr {$supplies > 0 && ![llength $supply]}] "pins: $supplies supply ports on met5 at the west and east edges[listed $supply]"
    result [expr {![llength $high]}] "pins: signal pins on $::top_signal_layer or below[listed $high]"
}

# signal wires and vias above the top signal layer, read from the DEF's NETS section
proc check_wires {} {
    set level [layer_level $::top_signal_layer]
    set high_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getRoutingLevel] > $level} {
            lappend high_layers [$layer getName]
        }
    }
    set high_vias {}
    foreach via [[[ord::get_db] getTech] getVias] {
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] in $high_layers} {
                lappend high_vias [$via getName]
                break
            }
        }
    }
    set file [open $::env(FLOORPLAN_DEF)]
    set in_nets 0
    set routed {}
    set high {}
    set net ""
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS\s} $line]
            continue
        }
        if {[regexp {^END NETS} $line]} {
            break
        }
        if {[regexp {^\s*-\s+(\S+)} $line -> net]} {
            continue
        }
        if {![regexp {^\s*\+?\s*(ROUTED|NEW|FIXED|COVER)\s+(\S+)(.*)$} $line -> - layer rest]} {
            continue
        }
        dict set routed $net 1
        set over [expr {$layer in $high_layers}]
        foreach token [regexp -all -inline {\S+} $rest] {
            if {$token in $high_vias} {
                set over 1
            }
        }
        if {$over} {
            dict set high $net 1
        }
    }
    close $file
    set routed [dict size $routed]
    set high [dict size $high]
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
