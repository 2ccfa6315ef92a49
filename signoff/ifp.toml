include = "signoff/ifp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ifp.v"
def = "build/flow/results/ihp-sg13g2/ifp/base/3_5_place_dp.def"
gds = "build/flow/results/ihp-sg13g2/ifp/base/6_final.gds"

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

# Port budgets that the specification leaves to the implementation
[[timing.port]]
name = "rst_fab_n"
modes = ["full", "low"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["full", "low"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_fab flops to clk_core flops"

[[coverage.exclude]]
module = "ifp_ahb_regs"
text = ["default: begin"]
reason = "the data phase state resets to its ready code and every transition names one of its five codes, so the other three codes of the 3-bit register never occur"
