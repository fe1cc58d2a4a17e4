# puv_top, scan shift

# Shift holds scan_en and test_mode high: the chains shift and every reset comes from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# core_clk and reg_clk
# Both run from the tester at 25 MHz in phase, so the chain that moves from core_clk to reg_clk
# through its lockup latch is timed as one synchronous path.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

source constraints/puv_top/ports.sdc

# With scan_en high every flop takes its scan input, so the functional paths between the two
# clocks end on D pins that capture nothing in this mode, and the skew between the trees (about
# 2.6 ns) would only fail their hold. They keep the crossing bound of one period and lose their
# hold check. The one path between the clocks that shifts, from core_clk's lockup latch into
# the first reg_clk flop's scan input, keeps both checks.
set shift_period [get_property [get_clocks core_clk] period]
set core_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "lib_pin_name == D"]
set reg_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock reg_clk] -filter "lib_pin_name == D"]
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $core_data_pins $shift_period
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $reg_data_pins $shift_period
set_false_path -hold -from [get_clocks reg_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks core_clk] -to $reg_data_pins
