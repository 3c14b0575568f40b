source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]
set halo [dbu $::env(MACRO_HALO)]

# The macro placer blocks the strips between the SRAM rows and the core edge, where the read data
# registers belong, so its blockages give way to those of the channels alone.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# soft blockages keep the placer out of the channels, where it would crowd their mouths
set arrangement [sram_arrangement [core_width]]
foreach row {north south} {
    set insts [dict get $arrangement $row]
    foreach west [lrange $insts 0 end-1] east [lrange $insts 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set bottom [expr {min([$west_box yMin], [$east_box yMin]) - $halo}]
        set top [expr {max([$west_box yMax], [$east_box yMax]) + $halo}]
        set blockage [odb::dbBlockage_create $block \
            [expr {[$west_box xMax] + $halo}] $bottom [expr {[$east_box xMin] - $halo}] $top]
        $blockage setSoft
    }
}
