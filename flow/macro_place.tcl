source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set halo $::env(MACRO_HALO)
set strip $::env(MACRO_STRIP)
set pitch $::env(SRAM_TOP_PITCH)
set offset $::env(SRAM_TOP_OFFSET)

# SRAM rows
# The bottom face carries port 0 and most of the read address, so it looks into the centre band,
# with R0 in the north row and MX in the south row. Each top edge is set 0.8 um above a multiple of
# 6.9 um, an alignment at which the pins of these SRAMs route without overflow.
set arrangement [sram_arrangement [core_width]]
foreach row {north south} {
    set insts [dict get $arrangement $row]
    set widths 0.0
    foreach inst $insts {
        set widths [expr {$widths + [microns [[$inst getMaster] getWidth]]}]
    }
    set west_gap [sram_row_west_gap $insts]
    set channel [expr {($core_right - $core_left - $west_gap - [on_sites $halo] - $widths) / ([llength $insts] - 1)}]
    set site_width [microns [[place_site] getWidth]]
    set channel [expr {floor($channel / $site_width + 1e-6) * $site_width}]
    if {$channel < $::env(MACRO_CHANNEL)} {
        utl::error FLW 930 [format "%s row channels of %.1f um are under %s um" $row $channel $::env(MACRO_CHANNEL)]
    }
    utl::info FLW 931 [format "%s row channels %.1f um" $row $channel]

    set x [expr {$core_left + $west_gap}]
    foreach inst $insts {
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {$row eq "north"} {
            set top [expr {floor(($core_top - $strip - $offset) / $pitch) * $pitch + $offset}]
            set orientation R0
        } else {
            set top [expr {ceil(($core_bottom + $strip + $height - $offset) / $pitch) * $pitch + $offset}]
            set orientation MX
        }
        $inst setOrient $orientation
        $inst setLocation [dbu $x] [dbu [expr {$top - $height}]]
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
        set x [expr {$x + $width + $channel}]
    }
}

# ring in the centre band
# It stands at the band's west end, unrotated, so that port 0's address and selects (west face) and
# write data (bottom face) look towards the sample pins and capture, and port 1 (east and top faces)
# towards lane 0. Its top edge keeps the rows' alignment, and it is centred between their halos.
foreach inst [dict get $arrangement band] {
    set band_bottom 0.0
    foreach south [dict get $arrangement south] {
        set band_bottom [expr {max($band_bottom, [microns [[$south getBBox] yMax]] + $halo)}]
    }
    set band_top 1e9
    foreach north [dict get $arrangement north] {
        set band_top [expr {min($band_top, [microns [[$north getBBox] yMin]] - $halo)}]
    }
    set height [microns [[$inst getMaster] getHeight]]
    set top [expr {($band_bottom + $band_top + $height) / 2.0}]
    set top [expr {floor(($top - $offset) / $pitch) * $pitch + $offset}]
    set x [expr {$core_left + [on_sites $::env(RING_WEST_GAP)]}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu [expr {$top - $height}]]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    utl::info FLW 932 [format "ring in the band at x %.1f um, %.1f um below and %.1f um above it" \
        $x [expr {$top - $height - $halo - $band_bottom}] [expr {$band_top - $top - $halo}]]
}
