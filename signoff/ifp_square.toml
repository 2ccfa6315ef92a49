# The square derivative of ifp: the same RTL and synthesized netlist at
# 120 MHz in a square outline of the same area, with a floorplan, pin order,
# grid, clock tree and spare cells of its own.
include = ["signoff/ifp_square.limits.toml", "signoff/ifp_square_power_sources.toml", "signoff/ifp_common.toml", "signoff/ifp_120.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/ifp.v"
def = "build/flow/results/ihp-sg13g2/ifp/square/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/square/6_final.gds"

# Hand-off views of the derivative, rebuilt by make views LEVEL=ifp_square
[[rebuilt]]
committed = "views/ifp_square/ifp.lef"
built = "build/views_square/ifp.lef"

[[rebuilt]]
committed = "views/ifp_square/ifp_*.lib"
built = "build/views_square/ifp_*.lib"

# Faults for the derivative's own checks, each at its own layout
[[fault]]
name = "plain_half_gate"
patch = "tests/faults/plain_half_gate.patch"
build = "python3 tests/faults/plain_half_gate.py --netlist build/flow/results/ihp-sg13g2/ifp/square/6_final.v --def build/flow/results/ihp-sg13g2/ifp/square/6_final.def --spef build/signoff/full_square/parasitics/slow_1p08V_125C.spef --spef build/signoff/full_square/parasitics/fast_1p32V_m40C.spef --spef build/signoff/full_square/parasitics/typ_1p20V_25C.spef"
needs = ["build/flow/results/ihp-sg13g2/ifp/square/6_final.v", "build/flow/results/ihp-sg13g2/ifp/square/6_final.def"]
command = "make rate-switch LEVEL=ifp_square"
says = "under 4.1 ns"

[[fault]]
name = "scan_enable_stuck_low"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/square/3_place.v build/flow/results/ihp-sg13g2/ifp/square/6_final.v --instance 'u_gating.fft_en*' --pin SCE --value 0 --count 1"
needs = ["build/flow/results/ihp-sg13g2/ifp/square/3_place.v", "build/flow/results/ihp-sg13g2/ifp/square/6_final.v", "build/flow/logs/ihp-sg13g2/ifp/square/3_1_place_gp_skip_io.log"]
command = "make scan-shift LEVEL=ifp_square"
says = "scan-shift: simulation failed"

[[fault]]
name = "swapped_stream_pins"
build = "python3 tests/faults/swap_pins.py build/flow/results/ihp-sg13g2/ifp/square/3_5_place_dp.def 'frm_tdata[0]' 'frm_tdata[1]'"
needs = ["build/flow/results/ihp-sg13g2/ifp/square/3_5_place_dp.def"]
command = "make check-floorplan LEVEL=ifp_square"
says = "west edge out of order"

[[fault]]
name = "slow_clock_branch"
build = "python3 tests/faults/slow_clock_branch.py build/flow/results/ihp-sg13g2/ifp/square/6_final.def"
needs = ["build/flow/results/ihp-sg13g2/ifp/square/6_final.def", "build/flow/results/ihp-sg13g2/ifp/square/3_5_place_dp.def", "build/views_square/ifp_slow.spef", "build/views_square/ifp_fast.spef"]
command = "make check-clock LEVEL=ifp_square"
says = "misses: skew"
release = true

[[fault]]
name = "open_unit_gates"
patch = "tests/faults/open_unit_gates.patch"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/square/3_place.v build/flow/results/ihp-sg13g2/ifp/square/6_final.v --instance 'u_gating.*_en*' --pin D --value 0 --count 6"
needs = ["build/flow/results/ihp-sg13g2/ifp/square/3_place.v", "build/flow/results/ihp-sg13g2/ifp/square/3_place.sdc", "build/flow/results/ihp-sg13g2/ifp/square/6_final.v"]
command = "make power-ratio LEVEL=ifp_square"
says = "POWER-RATIO FAIL: idle at"
release = true

[[fault]]
name = "moved_abstract_pin"
build = "python3 flow/damage_view.py lef build/views_square/ifp.lef build/views_square/ifp.lef"
needs = ["build/views_square/ifp.lef", "build/flow/results/ihp-sg13g2/ifp/square/6_final.def"]
command = "make check-lef LEVEL=ifp_square"
says = "lef check: FAIL ahb_haddr[0]"

[[fault]]
name = "model_without_arc"
build = "python3 flow/damage_view.py liberty build/views_square/ifp_low_fast.lib build/views_square/ifp_low_fast.lib"
needs = ["build/views_square/ifp.v", "build/views_square/ifp.lef", "build/views_square/ifp_slow.spef", "build/views_square/ifp_fast.spef", "build/views_square/ifp_full_slow.lib", "build/views_square/ifp_full_fast.lib", "build/views_square/ifp_low_slow.lib", "build/views_square/ifp_low_fast.lib", "build/flow/results/ihp-sg13g2/ifp/square/6_final.def"]
command = "make check-liberty LEVEL=ifp_square"
says = "liberty check: low fast FAIL"
release = true
