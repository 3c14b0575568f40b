# a synthesized netlist as a database, for the equivalence proof
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design bodensee_acq
write_db $::env(LAYOUT_DB)
