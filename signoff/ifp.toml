include = ["signoff/ifp.limits.toml", "signoff/ifp_power_sources.toml", "signoff/ifp_common.toml", "signoff/ifp_120.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/ifp.v"
def = "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/base/6_final.gds"

# Hand-off views, rebuilt by make views from the routed layout
[[rebuilt]]
committed = "views/ifp.lef"
built = "build/views/ifp.lef"

[[rebuilt]]
committed = "views/ifp_*.lib"
built = "build/views/ifp_*.lib"

# Faults for the project's own checks
[[fault]]
name = "irq_without_reset"
patch = "tests/faults/irq_without_reset.patch"
command = "make four-state"
says = "irq is unknown"

[[fault]]
name = "plain_half_gate"
patch = "tests/faults/plain_half_gate.patch"
build = "python3 tests/faults/plain_half_gate.py --netlist build/flow/results/ihp-sg13g2/ifp/base/6_final.v --def build/flow/results/ihp-sg13g2/ifp/base/6_final.def --spef build/signoff/full/parasitics/slow_1p08V_125C.spef --spef build/signoff/full/parasitics/fast_1p32V_m40C.spef --spef build/signoff/full/parasitics/typ_1p20V_25C.spef"
needs = ["build/flow/results/ihp-sg13g2/ifp/base/6_final.v", "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"]
command = "make rate-switch"
says = "under 4.1 ns"

[[fault]]
name = "scan_enable_stuck_low"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/base/3_place.v build/flow/results/ihp-sg13g2/ifp/base/6_final.v --instance 'u_gating.fft_en*' --pin SCE --value 0 --count 1"
needs = ["build/flow/results/ihp-sg13g2/ifp/base/3_place.v", "build/flow/results/ihp-sg13g2/ifp/base/6_final.v", "build/flow/logs/ihp-sg13g2/ifp/base/3_1_place_gp_skip_io.log"]
command = "make scan-shift"
says = "scan-shift: simulation failed"

[[fault]]
name = "swapped_stream_pins"
build = "python3 tests/faults/swap_pins.py build/flow/results/ihp-sg13g2/ifp/base/3_5_place_dp.def 'frm_tdata[0]' 'frm_tdata[1]'"
needs = ["build/flow/results/ihp-sg13g2/ifp/base/3_5_place_dp.def"]
command = "make check-floorplan"
says = "west edge out of order"

[[fault]]
name = "slow_clock_branch"
build = "python3 tests/faults/slow_clock_branch.py build/flow/results/ihp-sg13g2/ifp/base/6_final.def"
needs = ["build/flow/results/ihp-sg13g2/ifp/base/6_final.def", "build/flow/results/ihp-sg13g2/ifp/base/3_5_place_dp.def", "build/views/ifp_slow.spef", "build/views/ifp_fast.spef"]
command = "make check-clock"
says = "misses: skew"
release = true

[[fault]]
name = "open_unit_gates"
patch = "tests/faults/open_unit_gates.patch"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/base/3_place.v build/flow/results/ihp-sg13g2/ifp/base/6_final.v --instance 'u_gating.*_en*' --pin D --value 0 --count 6"
needs = ["build/flow/results/ihp-sg13g2/ifp/base/3_place.v", "build/flow/results/ihp-sg13g2/ifp/base/3_place.sdc", "build/flow/results/ihp-sg13g2/ifp/base/6_final.v"]
command = "make power-ratio"
says = "POWER-RATIO FAIL: idle at"
release = true

[[fault]]
name = "moved_abstract_pin"
build = "python3 flow/damage_view.py lef build/views/ifp.lef build/views/ifp.lef"
needs = ["build/views/ifp.lef", "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"]
command = "make check-lef"
says = "lef check: FAIL ahb_haddr[0]"

[[fault]]
name = "model_without_arc"
build = "python3 flow/damage_view.py liberty build/views/ifp_low_fast.lib build/views/ifp_low_fast.lib"
needs = ["build/views/ifp.v", "build/views/ifp.lef", "build/views/ifp_slow.spef", "build/views/ifp_fast.spef", "build/views/ifp_full_slow.lib", "build/views/ifp_full_fast.lib", "build/views/ifp_low_slow.lib", "build/views/ifp_low_fast.lib", "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"]
command = "make check-liberty"
says = "liberty check: low fast FAIL"
release = true
