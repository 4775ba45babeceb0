include = "signoff/arendal_ogc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/arendal_ogc.v"
def = "build/flow/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# eight grid banks and four moment slices
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# equivalence table
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# trig table
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by place"
