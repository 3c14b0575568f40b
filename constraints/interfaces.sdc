# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# resets
# Each reset starts from its own domain's clock, so that the timer counts its paths as constrained,
# also those through the scan bypass of the synchronizers into the other domain. The set_max_delay
# of the crossings sets their length.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$reg_clk_outside 0.0 [get_ports reg_rst_n]

# sample port
set sample_inputs [get_ports {sample_valid sample_first sample_i[*] sample_q[*]}]
set_input_delay {*}$clk_outside -max $sample_delay $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# handoff port
set handoff_inputs [get_ports handoff_rearm]
set handoff_outputs [get_ports {handoff_valid handoff_code_phase[*] handoff_doppler[*] handoff_early[*] handoff_prompt[*] handoff_late[*] handoff_exponent[*]}]
set_input_delay {*}$clk_outside -max $handoff_delay $handoff_inputs
set_input_delay {*}$clk_outside -min 0.0 $handoff_inputs
set_output_delay {*}$clk_outside -max $handoff_delay $handoff_outputs
set_output_delay {*}$clk_outside -min 0.0 $handoff_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_outside -max $register_delay $register_inputs
set_input_delay {*}$reg_clk_outside -min 0.0 $register_inputs
set_output_delay {*}$reg_clk_outside -max $register_delay $register_outputs
set_output_delay {*}$reg_clk_outside -min 0.0 $register_outputs

# scan port
if {[info exists scan_share]} {
    set scan_clk_delay [expr {$scan_share * $clk_period}]
    set scan_reg_clk_delay [expr {$scan_share * $reg_clk_period}]
    set scan_clk_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set scan_clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set scan_controls [get_ports {scan_en scan_mode}]

    set_input_delay {*}$clk_outside -max $scan_clk_delay $scan_clk_inputs
    set_input_delay {*}$clk_outside -min 0.0 $scan_clk_inputs
    set_output_delay {*}$clk_outside -max $scan_clk_delay $scan_clk_outputs
    set_output_delay {*}$clk_outside -min 0.0 $scan_clk_outputs

    set_input_delay {*}$reg_clk_outside -max $scan_reg_clk_delay [get_ports {scan_in[7]}]
    set_input_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$reg_clk_outside -max $scan_reg_clk_delay [get_ports {scan_out[7]}]
    set_output_delay {*}$reg_clk_outside -min 0.0 [get_ports {scan_out[7]}]

    set_input_delay {*}$clk_outside -max $scan_clk_delay $scan_controls
    set_input_delay {*}$clk_outside -min 0.0 $scan_controls
}

# slew limit
# The SRAM Liberty limits the address and mask pins to 0.04 ns, which no cell meets. Sign-off holds
# those pins to this limit of the whole design instead, the default of the cell library.
set_max_transition 1.5 [current_design]
