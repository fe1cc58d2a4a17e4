# puv_quadrant, implementation: functional clock with the scan enable free

# test_mode is held low as in functional use. scan_en stays free, so that placement and repair
# see the shift paths too; the mode files hold it by case analysis.
set_case_analysis 0 [get_ports test_mode]

# core_clk
create_clock -name core_clk -period 8.3167 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

source constraints/puv_quadrant/ports.sdc

# scan_en changes only between patterns, at the 25 MHz shift clock or slower, so its paths get
# four core cycles here while the shift paths are repaired at the core period.
set_multicycle_path 4 -setup -from [get_ports scan_en]
set_multicycle_path 3 -hold -from [get_ports scan_en]
