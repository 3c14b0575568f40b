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
set core_area [expr {($cell_area + $scan_area + $sram_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]

# the longest row of SRAMs sets the least width
set rows [sram_rows]
set row_width 0.0
foreach row {north south} {
    set row_width [expr {max($row_width, [sram_row_width [dict get $rows $row]])}]
}
# the utilization is kept, so the rectangle then grows wider than the aspect ratio gives
if {$row_width > $core_width} {
    utl::warn FLW 910 [format "SRAM rows need %.1f um, wider than the %.1f um that utilization gives" $row_width $core_width]
    set core_width $row_width
    set core_height [expr {$core_area / $core_width}]
}

# two rows of SRAMs, each with its strip to the core edge and its halo, around the centre band
set least_height [expr {2 * ($::env(MACRO_STRIP) + $sram_height + $::env(MACRO_HALO))}]
if {$core_height < $least_height} {
    utl::error FLW 911 [format "core height %.1f um leaves no centre band, %.1f um needed" $core_height $least_height]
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
    [expr {[llength [concat {*}[dict values $rows]]] - 4}]]
utl::info FLW 912 "floorplan: $summary"
set report [open $::env(REPORTS_DIR)/floorplan_size.rpt w]
puts $report $summary
close $report
