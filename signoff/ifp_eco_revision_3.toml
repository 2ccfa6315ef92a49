# Metal revision 3 of ifp: its views and the faults of its own checks
# Hand-off views of metal revision 3, rebuilt by make views LEVEL=ifp_eco
[[rebuilt]]
committed = "views/ifp_eco/ifp.lef"
built = "build/views_eco/ifp.lef"

[[rebuilt]]
committed = "views/ifp_eco/ifp_*.lib"
built = "build/views_eco/ifp_*.lib"

# Fault for the four-state run on the routed netlist
[[fault]]
name = "lost_flop_without_reset"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/eco_revision_3/6_final.v --instance spare_41_flop_0 --pin RESET_B --value 1 --count 1"
needs = ["build/flow/results/ihp-sg13g2/ifp/eco_revision_3/6_final.v"]
command = "make four-state-routed LEVEL=ifp_eco"
says = "FOUR-STATE FAIL"
