source constraints/grade.sdc
set clk_period $func_clk_period
set reg_clk_period 40.0
source constraints/clocks.sdc

# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]
# scan mode is off in functional mode, which gates the scan ports to constants
set_case_analysis 0 [get_ports scan_mode]

# the scan inputs are gated off by scan_mode here, so they carry no budget in this mode
set gated_inputs [get_ports {scan_in[*]}]

set sample_delay 5.6
set handoff_delay 8.1
set register_delay 20.0
source constraints/interfaces.sdc
source constraints/crossings.sdc
