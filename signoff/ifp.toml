include = "signoff/ifp.limits.toml"
design = "design.json"

[files]
synth = "build/ifp/synth/ifp.v"
def = "build/ifp/route/final.def"
gds = "build/ifp/route/final.gds"

[[mode]]
name = "full"
sdc = ["constraints/ifp_full.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/ifp_low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
