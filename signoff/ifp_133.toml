# The 133 MHz speed grade of ifp: the same RTL, netlist and floorplan as the
# 120 MHz level, laid out in a flow variant of its own against clk_ref at
# 7.5 ns. It is a drop-in for the 120 MHz layout: its outline, pins and pin
# order are the base layout's. -D variant=base times the 120 MHz layout
# under the grade's constraints.
include = ["signoff/ifp_133.limits.toml", "signoff/ifp_power_sources.toml", "signoff/ifp_common.toml"]
design = "designs/ifp_133.json"

[vars]
variant = "grade_133"

[files]
synth = "build/flow/synth/ifp.v"
def = "build/flow/results/ihp-sg13g2/ifp/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ifp/$variant/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"
reason = "the grade is a drop-in for the 120 MHz layout, so the chip's floorplan does not change"

# The grade's modes: the mode constraints of the 120 MHz level with clk_ref
# at 7.5 ns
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

# Hand-off views of the grade, rebuilt by make views GRADE=133. Its abstract
# has the base's outline and pins, with obstructions and antenna figures of
# its own routing.
[[rebuilt]]
committed = "views/ifp_133/ifp.lef"
built = "build/views_133/ifp.lef"

[[rebuilt]]
committed = "views/ifp_133/ifp_*.lib"
built = "build/views_133/ifp_*.lib"

# Faults for the grade's own checks, each at the grade's figures
[[fault]]
name = "plain_half_gate"
patch = "tests/faults/plain_half_gate.patch"
build = "python3 tests/faults/plain_half_gate.py --netlist build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.v --def build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def --spef build/signoff/full_133/parasitics/slow_1p08V_125C.spef --spef build/signoff/full_133/parasitics/fast_1p32V_m40C.spef --spef build/signoff/full_133/parasitics/typ_1p20V_25C.spef"
needs = ["build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.v", "build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def"]
command = "make rate-switch GRADE=133"
says = "under 3.69 ns"

[[fault]]
name = "scan_enable_stuck_low"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/grade_133/3_place.v build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.v --instance 'u_gating.fft_en*' --pin SCE --value 0 --count 1"
needs = ["build/flow/results/ihp-sg13g2/ifp/grade_133/3_place.v", "build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.v", "build/flow/logs/ihp-sg13g2/ifp/grade_133/3_1_place_gp_skip_io.log"]
command = "make scan-shift GRADE=133"
says = "scan-shift: simulation failed"

[[fault]]
name = "swapped_stream_pins"
build = "python3 tests/faults/swap_pins.py build/flow/results/ihp-sg13g2/ifp/grade_133/3_5_place_dp.def 'frm_tdata[0]' 'frm_tdata[1]'"
needs = ["build/flow/results/ihp-sg13g2/ifp/grade_133/3_5_place_dp.def"]
command = "make check-floorplan GRADE=133"
says = "west edge out of order"

[[fault]]
name = "slow_clock_branch"
build = "python3 tests/faults/slow_clock_branch.py build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def"
needs = ["build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def", "build/flow/results/ihp-sg13g2/ifp/grade_133/3_5_place_dp.def", "build/views_133/ifp_slow.spef", "build/views_133/ifp_fast.spef"]
command = "make check-clock GRADE=133"
says = "misses: skew"
release = true

[[fault]]
name = "open_unit_gates"
patch = "tests/faults/open_unit_gates.patch"
build = "python3 tests/faults/tie_pin.py build/flow/results/ihp-sg13g2/ifp/grade_133/3_place.v build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.v --instance 'u_gating.*_en*' --pin D --value 0 --count 6"
needs = ["build/flow/results/ihp-sg13g2/ifp/grade_133/3_place.v", "build/flow/results/ihp-sg13g2/ifp/grade_133/3_place.sdc", "build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.v"]
command = "make power-ratio GRADE=133"
says = "POWER-RATIO FAIL: idle at"
release = true

[[fault]]
name = "moved_abstract_pin"
build = "python3 flow/damage_view.py lef build/views_133/ifp.lef build/views_133/ifp.lef"
needs = ["build/views_133/ifp.lef", "build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def"]
command = "make check-lef GRADE=133"
says = "lef check: FAIL ahb_haddr[0]"

[[fault]]
name = "model_without_arc"
build = "python3 flow/damage_view.py liberty build/views_133/ifp_low_fast.lib build/views_133/ifp_low_fast.lib"
needs = ["build/views_133/ifp.v", "build/views_133/ifp.lef", "build/views_133/ifp_slow.spef", "build/views_133/ifp_fast.spef", "build/views_133/ifp_full_slow.lib", "build/views_133/ifp_full_fast.lib", "build/views_133/ifp_low_slow.lib", "build/views_133/ifp_low_fast.lib", "build/flow/results/ihp-sg13g2/ifp/grade_133/6_final.def"]
command = "make check-liberty GRADE=133"
says = "liberty check: low fast FAIL"
release = true
