source constraints/grade.sdc
set clk_period $func_clk_period
set reg_clk_period 40.0
source constraints/clocks.sdc

# no shift in functional mode, with the port misspelt
set_case_analysis 0 [get_ports scan_enable]
# scan mode is off in functional mode, which gates the scan ports to constants
set_case_analysis 0 [get_ports scan_mode]

set sample_delay 5.6
set handoff_delay 8.1
set register_delay 20.0
# The scan ports get the delays of shift as well. scan_mode holds them constant here, but a scan
# input without a delay would still leave the constraints incomplete.
set scan_share 0.5
source constraints/interfaces.sdc
source constraints/crossings.sdc
