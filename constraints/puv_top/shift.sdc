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
