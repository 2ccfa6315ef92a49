# Metal revision 3 of the square derivative, on revision 2 on its routed
# layout. The derivative skips revision 1, which changed only ID.
include = ["signoff/ifp_square_eco.limits.toml", "signoff/ifp_square_power_sources.toml", "signoff/ifp_common.toml", "signoff/ifp_120.toml"]
design = "$design"

[vars]
design = "build/revision_3/design.json"
synth = "build/revision_3/synth/ifp.v"
start = "build/flow/results/ihp-sg13g2/ifp/square/6_final.def"

[files]
synth = "$synth"
def = "build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.gds"

[frozen]
start = "$start"
reason = "a change after tape-out may touch only the metal and via layers of the derivative's layout"

# Hand-off views of metal revision 3, rebuilt by make views LEVEL=ifp_square_eco
[[rebuilt]]
committed = "views/ifp_square_eco/ifp.lef"
built = "build/views_square_eco/ifp.lef"

[[rebuilt]]
committed = "views/ifp_square_eco/ifp_*.lib"
built = "build/views_square_eco/ifp_*.lib"

# Faults for the change's own checks
[[fault]]
name = "moved_base_cell"
build = "python3 tests/faults/move_cell.py build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.def build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.def"
needs = ["$start", "build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.def"]
command = "make eco-check LEVEL=ifp_square_eco"
says = "eco check: FAIL ("

[[fault]]
name = "lost_flop_without_reset"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.v --instance spare_39_flop_0 --pin RESET_B --value 1 --count 1"
needs = ["build/flow/results/ihp-sg13g2/ifp/square_eco_revision_3/6_final.v"]
command = "make four-state-routed LEVEL=ifp_square_eco"
says = "FOUR-STATE FAIL"
