# puv_top configuration shared by the routine run (puv_top.toml) and the run with the
# kit's extra DRC rules (puv_top_extra.toml)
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

# The committed hand-off views of the top (make views-commit) against the ones that make
# handoff-views rebuilds from the final layout
[[rebuilt]]
committed = "views/puv_top/puv_top.lef"
built = "build/handoff/puv_top/puv_top.lef"

[[rebuilt]]
committed = "views/puv_top/puv_top_slow.lib"
built = "build/handoff/puv_top/puv_top_slow.lib"

[[rebuilt]]
committed = "views/puv_top/puv_top_typ.lib"
built = "build/handoff/puv_top/puv_top_typ.lib"

[[rebuilt]]
committed = "views/puv_top/puv_top_fast.lib"
built = "build/handoff/puv_top/puv_top_fast.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "puv_quadrant"
lef = "build/flow/puv_quadrant/views/puv_quadrant.lef"
gds = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/eco/6_final.gds"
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

# register port: the handshake and the words it holds still
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request", "u_reg_if.core_ack"]
reason = "reg_req's registered request crosses into core_clk and the core's acknowledge back into reg_clk, each through a two-flop synchroniser (puv_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.held_word", "u_reg_if.held_we", "u_reg_if.held_wdata"]
to = ["u_reg_if.access_word", "u_reg_if.access_we", "u_reg_if.access_wdata"]
reason = "the access is held in reg_clk registers from the request until the acknowledge returns, and the core takes it on the edge after its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.read_hold"]
to = ["u_reg_if.reg_rdata"]
reason = "read data is held in a core register from the response until the request falls, and reg_clk takes it on the edge after its synchronised acknowledge rises"

# histogram bits tied inside the quadrants
[[crossing]]
scheme = "static"
from = ["u_quad*.hist_count"]
reason = "only the histogram bits that the quadrant ties (a bin with too few pair gates to set them) have no clocked arc in the quadrant's view; they never change"

# register map
[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[29]"]
reason = "no register of the map has a bit in these positions, so they always read 0 (interface description, Registers)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers are 32-bit words on word addresses, and no writable field is wider than 12 bits (interface description, Registers)"

# The locked outline goal divides width_um by height_um, figures that sign-off does not measure
# (it measures die_width_um and die_height_um), so that item ends as an error and stands in
# signoff/pending as a tool: row. This goal holds the same bounds on the figures that sign-off
# does measure, so that its own run judges the outline's aspect ratio.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 4.45
max = 4.55
