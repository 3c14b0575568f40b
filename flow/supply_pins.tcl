source $::env(FLOW_HOOKS)/common.tcl

# supply pins at both ends of every met5 strap, on the west and east edges of the die
# The chip's rings join the block there, so the drop is measured from these points alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set depth [dbu $::env(FLOORPLAN_MARGIN)]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
                continue
            }
            foreach {left right} [list [$die xMin] [expr {[$die xMin] + $depth}] [expr {[$die xMax] - $depth}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $left [$box yMin] $right [$box yMax]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    if {$pins == 0} {
        utl::error FLW 960 "no met5 strap of $name reaches both edges"
    }
    utl::info FLW 961 "$name: $pins pins on met5"
}
