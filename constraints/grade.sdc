# The speed grade: the period of clk in func, in ns. It is the one setting of the grade. The mode
# constraints, the layout's constraints, the crossing and reset bounds, the testbench runs of the
# make targets and the power report take it from here; design.json repeats it for sign-off, whose
# bench and power checks hold the workload's clock to the constraints' period within 1%.
# 90 MHz from release 1.2 (12.5 ns, 80 MHz, in releases 1.0 and 1.1).
set func_clk_period 11.111
