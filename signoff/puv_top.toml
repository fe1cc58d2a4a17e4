include = "signoff/puv_top.limits.toml"
design = "design.json"

# The signed-off layout is the ECO stage's (variant eco); -D variant=base reads the routed
# database before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/puv_top/results/ihp-sg13g2/puv_top/base/1_2_yosys.v"
odb = "build/flow/puv_top/results/ihp-sg13g2/puv_top/$variant/6_final.odb"
gds = "build/flow/puv_top/results/ihp-sg13g2/puv_top/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "puv_quadrant"
lef = "build/flow/puv_quadrant/views/puv_quadrant.lef"
lib = { slow = "build/flow/puv_quadrant/views/puv_quadrant_slow.lib", fast = "build/flow/puv_quadrant/views/puv_quadrant_fast.lib", typical = "build/flow/puv_quadrant/views/puv_quadrant_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/puv_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/puv_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puv_top/shift.sdc"]

# ports that the specification leaves to the design
[[timing.port]]
name = ["core_clk", "reg_clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["core_rst_n", "scan_en", "test_mode", "scan_in*"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]
load_ff = 20

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["veto_*"]
modes = ["shift"]
output_ns = [0.0, 3.7]
load_ff = 20

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# code that the functional bench can't reach by design
[[coverage.exclude]]
module = "coinc_matrix"
text = ["bin_count <= (total > 6'd31)"]
reason = "At PAIR_WINDOW 12 no z bin has more than 24 pairs (specification, Plane geometry), so a count never passes 31. The saturation serves the wider windows that the parameter allows."

[[coverage.exclude]]
module = "link_rx"
text = ["end else if (bitmap_beat) begin", "end else if (header_accepted) begin"]
reason = "Each register is clocked through a gate enabled by that condition or by the reset, so the remaining arm runs only when scan_en opens the gate, which the functional mode never does."

[[coverage.exclude]]
module = "puv_reset_sync"
text = ["assign rst_n = test_mode ? rst_pin_n : stage2;"]
reason = "test_mode is high only in scan, where the resets come straight from their pins. The functional bench holds it low, as the func mode requires."

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["default: begin"]
reason = "The state register holds one of the six named codes from reset on, and no input leads to codes 6 and 7."

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after floorplanning and stitches the chains after global placement; the RTL declares the scan ports and ties the top's own outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches (sg13g2_dllrq_1) where a scan chain passes from reg_clk flops to core_clk flops"
