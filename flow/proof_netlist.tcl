read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# a test edits the netlist here, to see the proof fail
if {[info exists ::env(NETLIST_EDIT)]} {
    source $::env(NETLIST_EDIT)
}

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
