# puv_top crossings between reg_clk and core_clk, functional clocks

# The clocks are asynchronous. reg_req and reg_ack cross through two-flop synchronisers, and
# address, write data and read data are held stable by the handshake while they cross. We bound
# every crossing path to one core_clk period, so that a word always settles before its strobe
# is seen, and drop its hold check.
set core_period [get_property [get_clocks core_clk] period]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $core_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
