source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]
set halo $::env(MACRO_HALO)
set arrangement [sram_arrangement [microns [[$block getCoreArea] dx]]]

# centre band between the rows
set band_bottom 0.0
foreach inst [dict get $arrangement south] {
    set band_bottom [expr {max($band_bottom, [microns [[$inst getBBox] yMax]] + $halo)}]
}
set band_top 1e9
foreach inst [dict get $arrangement north] {
    set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]] - $halo)}]
}

# handoff registers at the east edge
# At 90 MHz the handoff port leaves 3.0 ns inside the block, and placed freely its registers sat
# beside detect, 900 um from their pins. A region at the east end of the band, where the handoff
# pins are placed, holds them there. Other cells may enter it, so that port buffers fit between.
set core [$block getCoreArea]
set width [dbu $::env(HANDOFF_REGION_WIDTH)]
set height [dbu $::env(HANDOFF_REGION_HEIGHT)]
set middle [dbu [expr {($band_bottom + $band_top) / 2.0}]]
set east [expr {[$core xMax] - [dbu $::env(HANDOFF_REGION_GAP)]}]
set region [odb::dbRegion_create $block handoff_port]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$east - $width}] [expr {$middle - $height / 2}] $east [expr {$middle + $height / 2}]
set group [odb::dbGroup_create $region handoff_port]
foreach inst [$block getInsts] {
    if {[string match u_handoff.* [$inst getName]]} {
        $group addInst $inst
    }
}
if {![llength [$group getInsts]]} {
    utl::error FLW 975 "no handoff register found for the port region"
}
utl::info FLW 976 "[llength [$group getInsts]] handoff cells held in a region of $::env(HANDOFF_REGION_WIDTH) x $::env(HANDOFF_REGION_HEIGHT) um at the east end of the band"
