# rst_n and reg_rst_n are asynchronous inputs, released through the reset synchronizers, so they
# are bounded rather than timed to a clock
set_max_delay $func_clk_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk are asynchronous. The request and response cross through synchronizers and the
# address and data cross as qualified data, so every path between the two is bounded to one core cycle of func, in
# every mode.
set_max_delay $func_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $func_clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
