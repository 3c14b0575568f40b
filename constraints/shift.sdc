source constraints/grade.sdc
set clk_period 40.0
set reg_clk_period 40.0
source constraints/clocks.sdc

# scan_en stays high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# scan mode is on in shift, which bypasses the reset synchronizers and holds the SRAM selects off
set_case_analysis 1 [get_ports scan_mode]

set sample_delay [expr {0.45 * $clk_period}]
set handoff_delay [expr {0.65 * $clk_period}]
set register_delay 20.0
set scan_share 0.5
source constraints/interfaces.sdc
source constraints/crossings.sdc
