# Metal revision 3 of the 133 MHz grade, on revision 2 on its routed layout.
# The grade skips revision 1, which changed only ID.
include = ["signoff/ifp_133_eco.limits.toml", "signoff/ifp_power_sources.toml", "signoff/ifp_common.toml"]
design = "$design"

[vars]
design = "build/revision_3/design_133.json"
synth = "build/revision_3/synth/ifp.v"
start = "build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def"

[files]
synth = "$synth"
def = "build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.gds"

[frozen]
start = "$start"
reason = "a change after tape-out may touch only the metal and via layers of the grade's layout"

# The grade's modes, with clk_ref at 7.5 ns
[[mode]]
name = "full"
sdc = ["constraints/ifp_full.sdc"]
vars = { IFP_CLK_REF_PERIOD = "7.5" }

[[mode]]
name = "low"
sdc = ["constraints/ifp_low.sdc"]
vars = { IFP_CLK_REF_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/ifp_shift.sdc"]
vars = { IFP_CLK_REF_PERIOD = "7.5" }

# Hand-off views of metal revision 3, rebuilt by make views LEVEL=ifp_133_eco
[[rebuilt]]
committed = "views/ifp_133_eco/ifp.lef"
built = "build/views_133_eco/ifp.lef"

[[rebuilt]]
committed = "views/ifp_133_eco/ifp_*.lib"
built = "build/views_133_eco/ifp_*.lib"

# Faults for the change's own checks
[[fault]]
name = "moved_base_cell"
build = "python3 tests/faults/move_cell.py build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.def build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.def"
needs = ["$start", "build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.def"]
command = "make eco-check LEVEL=ifp_133_eco"
says = "eco check: FAIL ("

[[fault]]
name = "lost_flop_without_reset"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.v --instance spare_42_flop_0 --pin RESET_B --value 1 --count 1"
needs = ["build/flow/results/ihp-sg13g2/ifp/grade_133_eco_revision_3/6_final.v"]
command = "make four-state-routed LEVEL=ifp_133_eco"
says = "FOUR-STATE FAIL"
