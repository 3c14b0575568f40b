source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]

# measured areas
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        set sram_height [expr {max($sram_height, [microns [$master getHeight]])}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# core from the starting utilization and aspect ratio
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT)
set outline_cells [expr {$cell_area + $scan_area}]
if {[info exists ::env(OUTLINE_CELL_AREA)]} {
    set outline_cells $::env(OUTLINE_CELL_AREA)
}
set core_area [expr {($outline_cells + $sram_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]

# The outline follows from utilization and aspect ratio alone, so the macros must fit it.
set arrangement [sram_arrangement $core_width]
foreach row {north south} {
    set row_width [sram_row_width [dict get $arrangement $row]]
    if {$row_width > $core_width} {
        utl::error FLW 910 [format "%s SRAM row needs %.1f um, wider than the %.1f um core that %.0f%% at %.2f:1 gives" \
            $row $row_width $core_width [expr {100 * $utilization}] $aspect]
    }
}

# two rows of SRAMs, each with its strip to the core edge and its halo, around the centre band,
# which holds a ring there with a halo and a channel above and below it
set halo $::env(MACRO_HALO)
set row_heights 0.0
foreach row {north south} {
    set height 0.0
    foreach inst [dict get $arrangement $row] {
        set height [expr {max($height, [microns [[$inst getMaster] getHeight]])}]
    }
    set row_heights [expr {$row_heights + $height}]
}
set band_height [expr {$core_height - 2 * ($::env(MACRO_STRIP) + $halo) - $row_heights}]
set band_least 0.0
foreach inst [dict get $arrangement band] {
    set band_least [expr {[microns [[$inst getMaster] getHeight]] + 2 * ($halo + $::env(MACRO_CHANNEL))}]
}
if {$band_height < max($band_least, 2 * $::env(MACRO_CHANNEL))} {
    utl::error FLW 911 [format "core height %.1f um leaves a centre band of %.1f um, %.1f um needed" \
        $core_height $band_height $band_least]
}

# snap to the site and row grid
set site [place_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / $row_height) * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set summary [format "cells %.0f um2, scan %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%, lanes %d" \
    $cell_area $scan_area $sram_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $scan_area + $sram_area) / ($core_width * $core_height)}] \
    [expr {[llength [concat {*}[dict values $arrangement]]] - 4}]]
utl::info FLW 912 "floorplan: $summary"
set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
puts $report $summary
close $report
