# puv_quadrant, functional mode

# scan_en and test_mode are held low in functional use.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# core_clk
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/puv_quadrant/ports.sdc
