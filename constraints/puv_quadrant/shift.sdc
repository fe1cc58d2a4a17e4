# puv_quadrant, scan shift

# Shift holds scan_en and test_mode high: the chains shift and every reset comes from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/puv_quadrant/ports.sdc
