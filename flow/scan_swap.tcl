source $::env(FLOW_HOOKS)/common.tcl

set block [ord::get_db_block]
set scan_enable [port_net scan_en]
set scan_mode [port_net scan_mode]

# every flip-flop becomes its scan twin, under its own name
# The twin has two more pins, which swapMaster refuses, so the instance is made anew.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
utl::info FLW 920 "$swapped flip-flops swapped to their scan twins"

# scan ports, gated by scan_mode
# scan_in drives nothing yet and scan_out is tied low in the RTL. The stitching after global
# placement joins the gates to the ends of the chains.
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2]
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_in [odb::dbNet_create $block scan_chain_in_$chain]
    set gate [odb::dbInst_create $block $and_master scan_in_gate_$chain]
    [$gate findITerm A] connect [port_net scan_in\[$chain\]]
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $chain_in

    set out_net [port_net scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $out_net
}
