# After detailed placement: the spare cells that flow/spares_lift.tcl took out go back to their
# places, and a second legalization moves them alone into the nearest free sites, every other cell
# held where it stands.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach inst $::spare_cells {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
utl::info FLW 967 "[llength $::spare_cells] spare cells legalized into free sites, [llength $held] cells held"
utl::info FLW 968 "Placement violations [check_placement -verbose]."
