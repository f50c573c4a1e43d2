include = "signoff/mtr.limits.toml"
design = "design.json"

[files]
synth = "build/mtr/synth/mtr.v"
def = "build/mtr/final/final.def"
gds = "build/mtr/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mtr_bist.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/mtr_sram_model.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the test pins hold functional mode"
