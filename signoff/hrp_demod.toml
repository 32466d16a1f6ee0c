include = "signoff/hrp_demod.limits.toml"
design = "design.json"

# the flow's build folder; another is judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/7_eco.odb"
gds = "$build/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan is stitched into the placed design, which functional mode holds out of shift
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en and test_mode are 0 in functional mode"
