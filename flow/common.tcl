proc sram_role {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {(^|\.)u_code\.} $name]} {
        return code
    }
    if {$master ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        return ""
    }
    if {[regexp {(^|\.)u_ring\.} $name]} {
        return ring
    }
    if {[regexp {(^|\.)u_held\.} $name]} {
        return held
    }
    if {[regexp {(^|\.)g_bank\[(\d+)\]\.u_bank\.} $name -> - bank]} {
        return bank$bank
    }
    return ""
}

# SRAMs by role: ring, held, code, bank0 ... bankN
proc sram_roles {} {
    set roles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set role [sram_role $inst]
        if {$role eq ""} {
            utl::error FLW 901 "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
        }
        dict set roles $role $inst
    }
    foreach role {ring held code bank0} {
        if {![dict exists $roles $role]} {
            utl::error FLW 902 "no $role memory found"
        }
    }
    return $roles
}

# {north {insts west to east} south {insts west to east} band {insts}}
# The arrangement rule of the specification (Floorplan), for every product and lane count: the ring
# stands at the west end of the centre band, beside the sample pins and capture, whose writes it
# takes, and near lane 0, its only reader. The north row holds the first four banks (one bank fewer
# than there are, below five), the south row the held and code memories and the other banks.
# SRAM_ARRANGEMENT = ring_north builds the alternative that the four-lane derivative was compared
# with: the ring heads the north row, RING_WEST_GAP from the west core edge for capture's registers
# at its port-0 face, while that row fits the core width, and the last two banks go south.
proc sram_arrangement {core_width} {
    set roles [sram_roles]
    set banks [expr {[dict size $roles] - 3}]
    set ring_north 0
    if {[info exists ::env(SRAM_ARRANGEMENT)]} {
        if {$::env(SRAM_ARRANGEMENT) ni {rule ring_north}} {
            utl::error FLW 903 "SRAM_ARRANGEMENT is rule or ring_north, not $::env(SRAM_ARRANGEMENT)"
        }
        set ring_north [expr {$::env(SRAM_ARRANGEMENT) eq "ring_north"}]
    }
    set north_banks [expr {$ring_north ? $banks - 2 : min(4, $banks - 1)}]
    set north {}
    for {set bank 0} {$bank < $north_banks} {incr bank} {
        lappend north [dict get $roles bank$bank]
    }
    set south [list [dict get $roles held] [dict get $roles code]]
    for {set bank $north_banks} {$bank < $banks} {incr bank} {
        lappend south [dict get $roles bank$bank]
    }
    set ring [dict get $roles ring]
    if {$ring_north && [sram_row_width [linsert $north 0 $ring]] <= $core_width} {
        return [dict create north [linsert $north 0 $ring] south $south band {}]
    }
    return [dict create north $north south $south band [list $ring]]
}

proc core_width {} {
    microns [[[ord::get_db_block] getCoreArea] dx]
}

proc microns {dbu_value} {
    expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# the rows' site once they exist, since not every stage sets PLACE_SITE
proc place_site {} {
    set rows [[ord::get_db_block] getRows]
    if {[llength $rows]} {
        return [[lindex $rows 0] getSite]
    }
    foreach lib [[ord::get_db] getLibs] {
        set site [$lib findSite $::env(PLACE_SITE)]
        if {$site ne "NULL"} {
            return $site
        }
    }
    utl::error FLW 906 "no site $::env(PLACE_SITE)"
}

# rounded up to whole sites, so that every macro lies on the site grid
proc on_sites {microns} {
    set site_width [microns [[place_site] getWidth]]
    expr {ceil($microns / $site_width - 1e-6) * $site_width}
}

# narrowest core width that holds a row at the smallest channel, with a halo at either end, or the
# ring's west gap at the west end of a row that the ring heads
proc sram_row_width {insts} {
    set width 0.0
    foreach inst $insts {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    expr {$width + ([llength $insts] - 1) * [on_sites $::env(MACRO_CHANNEL)] + [sram_row_west_gap $insts] \
        + [on_sites $::env(MACRO_HALO)]}
}

# space between the west core edge and a row's first SRAM
proc sram_row_west_gap {insts} {
    if {[llength $insts] && [sram_role [lindex $insts 0]] eq "ring"} {
        return [on_sites $::env(RING_WEST_GAP)]
    }
    on_sites $::env(MACRO_HALO)
}

# scan twin of a flip-flop master, or NULL; sky130hd names it with a leading s (dfrtp_1, sdfrtp_1)
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} $name -> family drive]} {
        return NULL
    }
    set db [ord::get_db]
    set twin [$db findMaster sky130_fd_sc_hd__s${family}_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster sky130_fd_sc_hd__s${family}_1]
    }
    if {$twin eq "NULL"} {
        utl::error FLW 904 "$name has no scan twin"
    }
    return $twin
}

proc is_scan_flop {master} {
    regexp {^sky130_fd_sc_hd__s(e?)df[a-z]+_\d+$} [$master getName]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 905 "no port $name"
    }
    return [$bterm getNet]
}

# removes a cell whose output no longer drives anything, and the tie cells or buffers behind it
proc remove_dead_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_dead_driver $driver
            }
            if {[llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# mean position of the loads of a net, in database units
proc sink_centre {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# hold margin of the handoff input while hold is repaired
# The handoff input is held with buffers that cost three times their fast-corner delay at ss, where
# the port leaves 3.0 ns inside the block. No cell on that path is one that the late kit bans, so it
# keeps the ECO's hold margin of 0.05 ns instead of the flow's: its minimum input delay is raised by
# the difference while hold is repaired, and the constraints are read again after.
proc handoff_hold_relief {on} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    if {$on} {
        set relief [expr {$::env(HOLD_SLACK_MARGIN) - $::env(PORT_HOLD_MARGIN)}]
        set_input_delay {*}[at_mean_arrival clk] -min $relief [get_ports handoff_rearm]
    }
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set iterm [$driver findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# centre of an instance, in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
