include = "signoff/puv_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/puv_top/results/ihp-sg13g2/puv_top/base/1_2_yosys.v"
odb = "build/flow/puv_top/results/ihp-sg13g2/puv_top/base/6_final.odb"
gds = "build/flow/puv_top/results/ihp-sg13g2/puv_top/base/6_final.gds"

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
