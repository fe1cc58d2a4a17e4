# puv_top derates and port budgets, every mode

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
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# links
set links [get_ports {link_a*_valid link_a*_data* link_b*_valid link_b*_data*}]
set_input_delay {*}$core_outside -max 3.3 $links
set_input_delay {*}$core_outside -min 0.0 $links

# veto word
set veto [get_ports {veto_valid veto_word*}]
set_output_delay {*}$core_outside -max 3.7 $veto
set_output_delay {*}$core_outside -min 0.0 $veto

# register port
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 10.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 10.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# The core reset is released through a synchroniser and reaches every register straight from
# the pin in test mode, scan_en and test_mode fan out to every register, and the chains end
# wherever placement puts them. The outside and the die each get half the cycle on these.
set half [expr {[get_property [get_clocks core_clk] period] / 2}]
set test_inputs [get_ports {core_rst_n scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $half $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# The flow stitches the reg_clk flops last, behind their lockup latch, so the top's last chain
# (scan_out[19]) ends on a reg_clk flop and counts from that clock.
set core_scan_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
  scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set reg_half [expr {[get_property [get_clocks reg_clk] period] / 2}]
set_output_delay {*}$core_outside -max $half $core_scan_outs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outs
set_output_delay {*}$reg_outside -max $reg_half [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[19]}]
