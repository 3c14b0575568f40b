source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set arrangement [sram_arrangement [microns [[$block getCoreArea] dx]]]

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 940 "no port matches $patterns"
    }
    return $names
}

# centre band between the rows
set band_bottom 0.0
foreach inst [dict get $arrangement south] {
    set band_bottom [expr {max($band_bottom, [microns [[$inst getBBox] yMax]] + $halo)}]
}
set band_top 1e9
foreach inst [dict get $arrangement north] {
    set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]] - $halo)}]
}
set band [format "%.2f-%.2f" $band_bottom $band_top]

# the first two channels of the south row, either side of the code memory
lassign [dict get $arrangement south] held code bank
set scan_channel [format "%.2f-%.2f" [microns [[$held getBBox] xMax]] [microns [[$code getBBox] xMin]]]
set register_channel [format "%.2f-%.2f" [microns [[$code getBBox] xMax]] [microns [[$bank getBBox] xMin]]]

# sample port and clocks at the west, handoff at the east, register port and scan at the south
# With the ring at the band's west end, the sample pins sit below it, beside its write data face, and
# the clock and reset above it.
set ring [dict get $arrangement band]
if {[llength $ring]} {
    set ring_box [[lindex $ring 0] getBBox]
    set below [format "%.2f-%.2f" $band_bottom [expr {[microns [$ring_box yMin]] - $halo}]]
    set above [format "%.2f-%.2f" [expr {[microns [$ring_box yMax]] + $halo}] $band_top]
    set_io_pin_constraint -region left:$below -pin_names [port_names {sample_*}]
    set_io_pin_constraint -region left:$above -pin_names [port_names {clk rst_n}]
} else {
    set_io_pin_constraint -region left:$band -pin_names [port_names {clk rst_n sample_*}]
}
set_io_pin_constraint -region right:$band -pin_names [port_names {handoff_*}]
set_io_pin_constraint -region bottom:$register_channel -pin_names [port_names {reg_*}]
set_io_pin_constraint -region bottom:$scan_channel -pin_names [port_names {scan_*}]
