# Before detailed placement: the conb_1 padding, and the spare cells out of the rows.
# The registers are then legalized as if there were no spares, and flow/spares_drop.tcl puts the
# spares into the free sites nearest their places afterwards. Legalized with the rest, the spare groups
# beside the registers pushed the registers apart: in run s9 the five-lane tree of clk then needed 35
# more clkbuf_16 than the same placement without spares, even with the spares lifted for the tree.
source $::env(FLOW_HOOKS)/padding.tcl

set ::spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus NONE
        lappend ::spare_cells $inst
    }
}
utl::info FLW 966 "[llength $::spare_cells] spare cells out of the rows for detailed placement"
