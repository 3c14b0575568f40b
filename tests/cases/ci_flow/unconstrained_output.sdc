source constraints/grade.sdc
set clk_period $func_clk_period
set reg_clk_period 40.0
source constraints/clocks.sdc

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# the port budgets are left out, so the outputs are unconstrained
source constraints/crossings.sdc
