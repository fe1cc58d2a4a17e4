# puv_quadrant, implementation: functional clock with scan and test pins free

# We leave scan_en and test_mode unset here, so that placement and repair see the shift and
# test paths too. The mode files hold them by case analysis.

# core_clk
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/puv_quadrant/ports.sdc
