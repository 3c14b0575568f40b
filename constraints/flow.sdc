source constraints/grade.sdc
set clk_period $func_clk_period
set reg_clk_period 40.0
source constraints/clocks.sdc

set sample_delay 5.6
set handoff_delay 8.1
set register_delay 20.0
set scan_share 0.5
source constraints/interfaces.sdc
source constraints/crossings.sdc

# scan_mode is held by case analysis in both sign-off modes and changes only while the clocks are
# stopped, so the layout times no path from it. Paths through the gates that it selects are still timed.
set_false_path -from [get_ports scan_mode]

# scan_en is held by case analysis in both sign-off modes, and in shift both clocks run at 40 ns.
# Its delay here is taken on clk, so its paths into the reg_clk chain would otherwise be held to the
# crossing bound of one func period that no shift transfer has.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
