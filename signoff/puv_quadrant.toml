include = ["signoff/puv_quadrant.limits.toml", "signoff/puv_quadrant.feeds.toml"]
design = "designs/puv_quadrant.json"

# The signed-off layout is the ECO stage's (variant eco); -D variant=base reads the routed
# database before it.
[vars]
variant = "eco"

[files]
synth = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/base/1_2_yosys.v"
odb = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/$variant/6_final.odb"
gds = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/puv_quadrant/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/puv_quadrant/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/puv_quadrant/shift.sdc"]

# quadrant port budgets: the top's share of each cycle
[[timing.port]]
name = ["core_clk"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["link_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.3167]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rd_*", "cfg_*", "win_*", "mbist_en", "mbist_addr*", "mbist_op*", "mbist_data", "mbist_bg*", "mbist_cmp"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.8167]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 37.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rd_*", "cfg_*", "win_*", "mbist_en", "mbist_addr*", "mbist_op*", "mbist_data", "mbist_bg*", "mbist_cmp"]
modes = ["shift"]
input_ns = [0.0, 38.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["hist_*", "stat_*", "mbist_fail*"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.8167]
load_ff = 20

[[timing.port]]
name = ["hist_*", "stat_*", "mbist_fail*"]
modes = ["shift"]
output_ns = [0.0, 38.5]
load_ff = 20

[[timing.port]]
name = ["core_rst_n", "scan_en", "test_mode", "scan_in*"]
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]
load_ff = 20

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after floorplanning and stitches the chains after global placement; the RTL declares the scan ports and ties the outputs low"

# histogram bits that no count reaches
[[allow]]
what = "constant_output"
names = [
    "hist_count[2]", "hist_count[3]", "hist_count[4]", "hist_count[6]", "hist_count[7]",
    "hist_count[8]", "hist_count[9]", "hist_count[11]", "hist_count[12]", "hist_count[13]",
    "hist_count[14]", "hist_count[16]", "hist_count[17]", "hist_count[18]", "hist_count[19]",
    "hist_count[22]", "hist_count[23]", "hist_count[24]", "hist_count[27]", "hist_count[28]",
    "hist_count[29]", "hist_count[33]", "hist_count[34]", "hist_count[37]", "hist_count[38]",
    "hist_count[39]", "hist_count[42]", "hist_count[43]", "hist_count[44]", "hist_count[48]",
    "hist_count[49]", "hist_count[53]", "hist_count[54]", "hist_count[58]", "hist_count[59]",
    "hist_count[63]", "hist_count[64]", "hist_count[68]", "hist_count[69]", "hist_count[73]",
    "hist_count[74]", "hist_count[79]", "hist_count[83]", "hist_count[84]", "hist_count[88]",
    "hist_count[89]", "hist_count[93]", "hist_count[94]", "hist_count[98]", "hist_count[99]",
    "hist_count[104]", "hist_count[109]", "hist_count[114]", "hist_count[119]", "hist_count[124]",
    "hist_count[129]", "hist_count[134]", "hist_count[139]", "hist_count[144]", "hist_count[149]",
    "hist_count[154]", "hist_count[159]", "hist_count[164]", "hist_count[169]", "hist_count[179]",
    "hist_count[184]", "hist_count[189]", "hist_count[194]", "hist_count[199]", "hist_count[204]",
    "hist_count[209]", "hist_count[214]", "hist_count[219]", "hist_count[229]", "hist_count[239]",
    "hist_count[244]", "hist_count[249]", "hist_count[504]", "hist_count[524]", "hist_count[529]",
    "hist_count[534]", "hist_count[539]", "hist_count[544]", "hist_count[549]", "hist_count[554]",
    "hist_count[559]", "hist_count[564]", "hist_count[569]", "hist_count[574]", "hist_count[579]",
    "hist_count[584]", "hist_count[589]", "hist_count[594]", "hist_count[599]", "hist_count[604]",
    "hist_count[609]", "hist_count[612]", "hist_count[613]", "hist_count[614]", "hist_count[618]",
    "hist_count[619]", "hist_count[623]", "hist_count[624]", "hist_count[628]", "hist_count[629]",
    "hist_count[633]", "hist_count[634]", "hist_count[638]", "hist_count[639]"
]
reason = "a bin's count saturates at its number of pair gates, and bins near the ends of the z range have too few pairs to set these bits, so synthesis ties them"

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
