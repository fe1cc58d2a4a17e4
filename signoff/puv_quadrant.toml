include = "signoff/puv_quadrant.limits.toml"
design = "designs/puv_quadrant.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]
