include = ["signoff/ifp.limits.toml", "signoff/ifp_power_sources.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/ifp.v"
def = "build/flow/results/ihp-sg13g2/ifp/base/6_final.def"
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

# Hand-off views, rebuilt by make views from the routed layout
[[rebuilt]]
committed = "views/ifp.lef"
built = "build/views/ifp.lef"

[[rebuilt]]
committed = "views/ifp_*.lib"
built = "build/views/ifp_*.lib"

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

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "a slave without wait states needs neither the burst type nor the protection bits, and NONSEQ and SEQ are served alike"

# Crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_ref_n"]
reason = "test mode takes every reset from its pin, and the tester holds rst_ref_n high through a shift"

[[crossing]]
scheme = "reset"
from = ["rst_ref_n"]
reason = "the core reset pin reaches only the two-register synchronizers on clk_ref and clk_fab"

[[crossing]]
scheme = "reset"
from = ["u_resets.core_reset_req"]
reason = "the core reset request clears the core reset synchronizer at once and is released through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl", "u_ahb.k0_toggle", "u_ahb.tw_req_toggle", "u_resets.half_request", "u_clocks.u_request_half.stage2", "u_fft.fft_idle", "u_core_sync.drop_toggle", "u_core_sync.tile_toggle", "u_twiddle.tw_ack_toggle", "u_resets.u_core_reset.u_sync.stage2", "u_stream_in.u_fifo.wr_gray", "u_stream_in.u_fifo.rd_gray", "u_stream_out.u_fifo.wr_gray", "u_stream_out.u_fifo.rd_gray"]
reason = "two-register synchronizers: TW_HOLD, the rate select and the rate in use, the idle and core-running status, toggles of the BAND_START copy, the twiddle bridge and the events, and Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_stream_in.u_fifo.words", "u_stream_out.u_fifo.words"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and is not written again before the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.tw_req_write", "u_ahb.tw_req_wdata", "u_ahb.tw_req_addr", "u_ahb.k0_band0", "u_ahb.k0_band1"]
reason = "the twiddle request and the BAND_START copy are held from before their toggle flips until the core has taken them"

[[crossing]]
scheme = "qualified"
from = ["u_twiddle.tw_ack_error", "u_tw.u_read.rdata"]
reason = "the twiddle answer is held from before its toggle flips until the register file has taken it"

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
