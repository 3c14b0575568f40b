foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design bodensee_acq

source $::env(FLOW_HOOKS)/floorplan.tcl
