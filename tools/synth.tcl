lassign $argv out_dir lanes
set rtl_files [lrange $argv 2 end]
set top bodensee_acq

set_thread_count 8

read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_CELL_LIB)
# macro views last, since the first library sets the units
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# registers as written, so that the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the lane count is the RTL's, unless a trial build gives one
set parameters {}
if {$lanes ne ""} {
    lappend parameters -parameter LANES=$lanes
}
read_rtl -top $top {*}$parameters {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# room for what layout loses
# Synthesis times with ideal clocks. Products and sums that it built to the clock alone kept 0.5 ns
# at 90 MHz after placement and reached routing near zero, where closure needs 0.6 ns after a tree of
# 0.25 ns skew and the 0.3 to 0.6 ns lost from placement to routing on the same ends in release 1.1.
# A late derate 5% over the layout's and 1.6 ns of setup uncertainty on clk leave that room.
set_timing_derate -late 1.10
set_clock_uncertainty -setup 1.6 [get_clocks clk]

# clock gates are instantiated by the RTL, and an enable that is constant must not remove one
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# the stages guide the equivalence check of the placed netlist
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
