foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# cells without logic: taps, fill and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}

# netlist for the workload simulation
if {[info exists ::env(POWER_NETLIST)]} {
    # a test edits the netlist here, to see the report fail
    if {[info exists ::env(POWER_NETLIST_EDIT)] && $::env(POWER_NETLIST_EDIT) ne ""} {
        source $::env(POWER_NETLIST_EDIT)
    }
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    exit
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# constraints and wires
set stage $::env(POWER_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(POWER_SDC)

if {$stage eq "final"} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $::env(REPORT_DIR)/final.spef
    read_spef $::env(REPORT_DIR)/final.spef
    set wires "extracted with OpenRCX, [file tail $::env(RC_RULES)]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "estimated from placement with the platform's layer RC"
}

# clock network, from each clock port through buffers, inverters and clock gates
set tree {}
set gates {}
set sinks {}
set clock_nets {}
set sink_counts {}
foreach port {clk reg_clk} {
    set first_sink [llength $sinks]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 1001 "no net on clock port $port"
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lappend clock_nets $net
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getName] in $physical} {
                    continue
                }
                set name [$inst getName]
                set cell [get_lib_cells -quiet */[$master getName]]
                if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    dict set tree $name 1
                } elseif {$cell ne "" && [get_property $cell is_clock_gate] && [$iterm getMTerm] eq [$master findMTerm CLK]} {
                    dict set gates $name 1
                } else {
                    lappend sinks [sta::db_to_sta_pin $iterm]
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    dict set sink_counts $port [expr {[llength $sinks] - $first_sink}]
}
utl::info FLW 1002 "clock network: [dict size $tree] buffers and inverters, [dict size $gates] clock gates, [llength $sinks] sinks"

set clock_period [get_property [get_clocks clk] period]

# The timer gives every pin that a clock reaches the clock's own rate. The clocks are removed once
# the constraints are read, so that gated branches and the SRAM clock pins keep the rate that the
# simulation saw.
delete_clock [all_clocks]

# Placement has no tree yet, and the clock port would drive every sink, so each sink is given the
# slew of a built tree instead.
if {$stage eq "place"} {
    set clock_loads {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ni $physical} {
                lappend clock_loads [sta::db_to_sta_pin $iterm]
            }
        }
    }
    set_assigned_transition -rise -fall $::env(PLACE_CLOCK_SLEW) $clock_loads
}

set slews {}
foreach sink $sinks {
    lappend slews [get_property $sink slew_max]
}
set sink_slew [expr {[tcl::mathop::+ 0.0 {*}$slews] / max(1, [llength $slews])}]

# activity of the workload
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
set_power_activity -input_ports [get_ports {scan_en scan_mode scan_in[*]}] -activity 0 -duty 0

# every pin of a logic cell must have its activity from the simulation
set pins 0
set missing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property [sta::db_to_sta_pin $iterm] activity] 2]
        if {$origin ni {saif user}} {
            lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set missing_pct [expr {100.0 * [llength $missing] / max(1, $pins)}]
utl::info FLW 1003 "[expr {$pins - [llength $missing]}] of $pins pins have the workload's activity ([format %.2f $missing_pct]% without)"
if {$missing_pct > $::env(MISSING_PCT_LIMIT)} {
    utl::error FLW 1004 "[llength $missing] of $pins pins have no activity from the simulation, first [lrange $missing 0 4]"
}

# the simulation must have run the core clock at the period of the constraints
lassign [get_property [get_ports clk] activity] clk_density clk_duty clk_origin
set clk_rate [expr {$clk_density / 2.0}]
set wanted_rate [expr {1e9 / $clock_period}]
if {$clk_origin ne "saif" || abs($clk_rate / $wanted_rate - 1.0) > 0.01} {
    utl::error FLW 1005 "clk runs at [format %.3f [expr {$clk_rate / 1e6}]] MHz ($clk_origin) in the simulation, not [format %.3f [expr {$wanted_rate / 1e6}]] MHz"
}

report_power > $::env(REPORT_DIR)/timer_groups.rpt

# each cell's power with its kind and nets, for the report by class and by unit
set scene [sta::cmd_scene]
set table [open $::env(REPORT_DIR)/instances.tsv w]
puts $table "# stage $stage"
puts $table "# wires $wires"
puts $table "# clock_rate_hz $clk_rate"
puts $table "# sink_slew_ns [format %.4f $sink_slew]"
puts $table "# pins $pins missing [llength $missing]"
dict for {port count} $sink_counts {
    puts $table "# sinks $port $count"
}
puts $table [join {name master kind internal_w switching_w leakage_w inputs outputs} \t]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set name [$inst getName]
    set cell [get_lib_cells -quiet */$master_name]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        set kind diode
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[dict exists $gates $name]} {
        set kind clock_gate
    } elseif {[dict exists $tree $name]} {
        set kind clock_tree
    } elseif {$cell eq ""} {
        utl::error FLW 1006 "$name: no Liberty cell $master_name"
    } elseif {[get_property $cell is_clock_gate]} {
        set kind clock_gate
    } elseif {[get_property $cell is_sequential]} {
        set kind flop
    } else {
        set kind logic
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs [$net getName]
        } else {
            lappend inputs [$net getName]
        }
    }
    if {$kind eq "diode"} {
        set power {0 0 0}
    } else {
        set power [lrange [sta::instance_power [sta::db_inst_to_sta $inst] $scene] 0 2]
    }
    puts $table [join [list $name $master_name $kind {*}$power [join $inputs " "] [join $outputs " "]] \t]
}
close $table

# the SRAM clock pins
set table [open $::env(REPORT_DIR)/sram_clocks.tsv w]
puts $table [join {macro master pin density duty origin} \t]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            utl::error FLW 1007 "[$inst getName] has no net on $pin"
        }
        lassign [get_property [sta::db_to_sta_pin $iterm] activity] density duty origin
        puts $table [join [list [$inst getName] [[$inst getMaster] getName] $pin $density $duty $origin] \t]
    }
}
close $table
