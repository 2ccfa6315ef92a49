# Metal-only change of ifp. Metal revision 3 stands on revision 2, and
# revision 2 on metal revision 1's routed layout. Revision 2 alone is signed
# off with -D change=revision_2 -D design=build/revision_2/design.json
# -D synth=build/revision_2/synth/ifp.v. Revision 1 is signed off against the
# base with
# -D change=revision -D design=designs/ifp_rev1.json
# -D synth=build/revision_1/synth/ifp.v
# -D start=build/flow/results/ihp-sg13g2/ifp/base/6_final.def, and the
# spare-cell rehearsal with -D change=rehearsal
# -D design=build/rehearsal/design.json -D synth=build/rehearsal/synth/ifp.v
# and the same start (make rehearsal).
include = ["signoff/ifp_eco.limits.toml", "signoff/ifp_power_sources.toml", "signoff/ifp_common.toml", "signoff/ifp_120.toml",
  "signoff/ifp_eco_$change.toml"]
design = "$design"

[vars]
change = "revision_3"
design = "build/revision_3/design.json"
synth = "build/revision_3/synth/ifp.v"
start = "build/flow/results/ihp-sg13g2/ifp/eco_revision/6_final.def"

[files]
synth = "$synth"
def = "build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.gds"

[frozen]
start = "$start"
reason = "a change after tape-out may touch only the metal and via layers of the base layout"

# Faults for the change's own checks
[[fault]]
name = "moved_base_cell"
build = "python3 tests/faults/move_cell.py build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def"
needs = ["$start", "build/flow/results/ihp-sg13g2/ifp/eco_$change/6_final.def"]
command = "make eco-check ECO=$change"
says = "eco check: FAIL ("
