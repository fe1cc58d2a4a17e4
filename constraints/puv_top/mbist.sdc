# puv_top, MBIST at functional clocks

# The MBIST run uses the functional clocks with scan_en and test_mode held low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# core_clk
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# reg_clk
create_clock -name reg_clk -period 25.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.75 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

source constraints/puv_top/crossings.sdc
source constraints/puv_top/ports.sdc
source constraints/puv_top/scan_pins.sdc
