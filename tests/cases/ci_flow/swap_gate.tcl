# one NAND gate of the placed netlist becomes a NOR gate
set block [ord::get_db_block]
set nor_master [[ord::get_db] findMaster sky130_fd_sc_hd__nor2_1]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__nand2_1"} {
        if {![$inst swapMaster $nor_master]} {
            error "[$inst getName] keeps its NAND gate"
        }
        puts "swapped [$inst getName] to sky130_fd_sc_hd__nor2_1"
        break
    }
}
