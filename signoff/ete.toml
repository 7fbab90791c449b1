include = "signoff/ete.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ete/synth.v"
def = "build/ete/final.def"
gds = "build/ete/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ete_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ete_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
