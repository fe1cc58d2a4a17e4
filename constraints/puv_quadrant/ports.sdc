# puv_quadrant derates and port budgets, every mode

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Every port is registered next to its pin, so the top gets the rest of the cycle: at most
# 1.5 ns from clock to an output pin, and at least 1.0 ns of setup room behind an input pin.
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {$period - 1.0}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {$period - 1.5}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
