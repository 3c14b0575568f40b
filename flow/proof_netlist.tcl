read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# a test edits the netlist here, to see the proof fail
if {[info exists ::env(NETLIST_EDIT)]} {
    source $::env(NETLIST_EDIT)
}

# Spare flip-flops that no change has used hold a tied input and feed only the next link's scan
# input, which the proof holds unread with scan_en low. They are taken out of this copy, with their
# links joined, since the proof pairs registers by name and a spare has no partner in the RTL.
set spares_out 0
foreach inst [$block getInsts] {
    if {![string match spare_*_flop_* [$inst getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match spare_*_low [$data getName]]} {
        continue
    }
    set chain_in [[$inst findITerm SCD] getNet]
    set chain_out [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$chain_out ne "NULL"} {
        foreach iterm [$chain_out getITerms] {
            $iterm disconnect
            $iterm connect $chain_in
        }
        odb::dbNet_destroy $chain_out
    }
    incr spares_out
}
puts "spare flip-flops taken out: $spares_out"

# The scan outputs carry the chains only in the netlist, while the RTL ties them low, so they are
# taken off this copy. The gates that drove them stay, unread.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# cells without logic: taps, fill and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
