# puv_quadrant derates and port budgets, every mode

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets, from the mean clock arrival
source /opt/signoff/sdc.tcl
set period [get_property [get_clocks core_clk] period]
set outside [at_mean_arrival core_clk]

# Every data port is registered next to its pin, so the top gets the rest of the cycle: at
# most 1.5 ns from clock to an output pin, and 1.5 ns of setup room behind an input. The links
# come from the top's pins with 3.3 ns of outside delay and a buffer or two, so they get 3.0 ns.
# Against 1.0 ns the budget did not close: the late and early derates on the 1.9 ns tree take
# 0.19 ns, the scan flop's setup 0.4 ns and the uncertainty 0.25 ns, and hold at the fast
# corner needs delay on the same paths.
set links [get_ports {link_*}]
set inputs [get_ports {rd_* cfg_* win_* mbist_en mbist_addr* mbist_op* mbist_data mbist_bg* mbist_cmp}]
set outputs [get_ports {hist_* stat_* mbist_fail*}]
set_input_delay {*}$outside -max [expr {$period - 3.0}] $links
set_input_delay {*}$outside -min 0.0 $links
set_input_delay {*}$outside -max [expr {$period - 1.5}] $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {$period - 1.5}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The reset and the scan and test pins are not registered at the pin. The reset is released
# through the quadrant's own synchroniser and reaches every register straight from the pin in
# test mode, the chains end wherever placement puts them, and scan_en and test_mode fan out to
# every register. The top and the quadrant each get half the cycle on these.
set half [expr {$period / 2}]
set test_inputs [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max $half $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $half [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
