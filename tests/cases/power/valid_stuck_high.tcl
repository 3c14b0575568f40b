# handoff_valid is loaded with 1 on every edge after reset, from a new tie cell
set block [ord::get_db_block]
set valid {}
foreach inst [$block getInsts] {
    if {[regexp {^u_handoff\.handoff_valid(\$|$)} [$inst getName]]} {
        lappend valid $inst
    }
}
if {[llength $valid] != 1} {
    utl::error FLW 1008 "[llength $valid] handoff_valid registers found, 1 expected"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] valid_stuck_tie]
set high [odb::dbNet_create $block valid_stuck_high]
[$tie findITerm HI] connect $high
set input [[lindex $valid 0] findITerm D]
$input disconnect
$input connect $high
utl::info FLW 1008 "[[lindex $valid 0] getName] D tied high"
