# puv_top, implementation: functional clocks with the scan enable free

# test_mode is held low as in functional use. scan_en stays free, so that placement and repair
# see the shift paths too; the mode files hold it by case analysis.
set_case_analysis 0 [get_ports test_mode]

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

# scan_en changes only between patterns, at the 25 MHz shift clock or slower, so its paths get
# four core cycles here while the shift paths are repaired at the core period.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]

# The crossing bound from core_clk to reg_clk would otherwise take scan_en's paths to the
# reg_clk flops too, where a multicycle does not reach, and hold them to one core period.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] [expr {4 * $core_period}]
