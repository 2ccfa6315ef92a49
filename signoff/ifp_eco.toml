# Metal-only change of ifp on the routed base layout. The released change
# is metal revision 1. The spare-cell rehearsal runs the same configuration
# with -D change=rehearsal -D design=build/rehearsal/design.json
# -D synth=build/rehearsal/synth/ifp.v (make rehearsal).
include = ["signoff/ifp_eco.limits.toml", "signoff/ifp_power_sources.toml", "signoff/ifp_common.toml", "signoff/ifp_120.toml"]
design = "$design"

[vars]
change = "revision"
design = "designs/ifp_rev1.json"
synth = "build/revision_1/synth/ifp.v"

[files]
synth = "$synth"
def = "build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"
reason = "a change after tape-out may touch only the metal and via layers of the base layout"

# Fault for the change's own check
[[fault]]
name = "moved_base_cell"
build = "python3 tests/faults/move_cell.py build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def"
needs = ["build/flow/results/ihp-sg13g2/ifp/base/6_final.def", "build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def"]
command = "make eco-check ECO=$change"
says = "eco check: FAIL ("
