# Lourmarin-HSU sign-off configuration
include = "signoff/hsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hsu/synth/hsu.synth.v"
def = "build/hsu/final/hsu.final.def"
gds = "build/hsu/final/hsu.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
