source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]

proc scan_output {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan_q]
    }
    return [$q getNet]
}

# scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} {
        continue
    }
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        utl::error FLW 950 "[$inst getName] is stitched already"
    }
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
        utl::error FLW 951 "[$inst getName] is not clocked on the rising edge, and no chain can take it"
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk reg_clk}} {
        utl::error FLW 952 "[$inst getName] has no clock from clk or reg_clk"
    }
    dict set flops $inst $clock
}

# shift pairs
# A flip-flop whose output goes only to the data pin of another of its clock (a synchronizer stage)
# is stitched right before it. Its scan output is then that same net, and no chain ends on it.
set successor {}
set has_predecessor {}
dict for {flop clock} $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $flops $next] && [dict get $flops $next] eq $clock} {
        dict set successor $flop $next
        dict set has_predecessor $next 1
    }
}

# units of one flip-flop or a run of shift pairs, by clock
# A ring of shift pairs has no first member, so a second pass opens it where it is met.
set units {clk {} reg_clk {}}
set taken {}
foreach pass {runs rings} {
    dict for {flop clock} $flops {
        if {[dict exists $taken $flop] || ($pass eq "runs" && [dict exists $has_predecessor $flop])} {
            continue
        }
        set unit [list $flop]
        dict set taken $flop 1
        while {[dict exists $successor [lindex $unit end]] && ![dict exists $taken [dict get $successor [lindex $unit end]]]} {
            set next [dict get $successor [lindex $unit end]]
            lappend unit $next
            dict set taken $next 1
        }
        dict lappend units $clock $unit
    }
}

# serpentine order over bands, bottom to top, for the least wire between neighbours
proc serpentine {units band_height} {
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set band [expr {int($y / $band_height)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc flop_count {units} {
    llength [concat {*}$units]
}

# chains 0 to 6 take clk in slices from west to east, of equal numbers of flip-flops; chain 7 takes reg_clk
set clk_units [lmap entry [lsort -integer -index 0 [lmap unit [dict get $units clk] {
    list [lindex [centre [lindex $unit 0]] 0] $unit
}]] { lindex $entry 1 }]
set clk_flops [flop_count $clk_units]
set chains {}
set slice {}
set sliced 0
foreach unit $clk_units {
    lappend slice $unit
    incr sliced [llength $unit]
    if {$sliced >= $clk_flops * ([llength $chains] + 1) / 7.0 && [llength $chains] < 6} {
        lappend chains $slice
        set slice {}
    }
}
lappend chains $slice
lappend chains [dict get $units reg_clk]
if {[llength $chains] != 8} {
    utl::error FLW 953 "[llength $chains] chains formed, 8 expected"
}

set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    set count [flop_count $members]
    if {$count == 0} {
        utl::error FLW 954 "scan chain $chain is empty"
    }

    # band height for the least serpentine length over the chain's own area
    set xs [lmap unit $members { lindex [centre [lindex $unit 0]] 0 }]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [dbu 10])}]
    set band_height [expr {max(int(sqrt(3.0 * [$core dy] * $width / $count)), [dbu 5])}]
    set members [serpentine $members $band_height]

    set previous [$block findNet scan_chain_in_$chain]
    set length 0
    set last_place [centre [$block findInst scan_in_gate_$chain]]
    foreach unit $members {
        foreach flop $unit {
            [$flop findITerm SCD] connect $previous
            set previous [scan_output $flop]
            set place [centre $flop]
            incr length [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
            set last_place $place
        }
    }
    [[$block findInst scan_out_gate_$chain] findITerm A] connect $previous
    set clock [expr {$chain == 7 ? "reg_clk" : "clk"}]
    set line [format "chain %d clock %s flops %d length %.0f um" $chain $clock $count [microns $length]]
    utl::info FLW 955 "scan $line"
    puts $report $line
}
close $report
