include = "signoff/puv_quadrant.limits.toml"
design = "designs/puv_quadrant.json"

[files]
synth = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/base/1_2_yosys.v"
odb = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/base/6_final.odb"
gds = "build/flow/puv_quadrant/results/ihp-sg13g2/puv_quadrant/base/6_final.gds"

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
