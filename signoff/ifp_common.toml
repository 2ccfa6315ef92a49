# Settings of the implementation that every level shares: the 120 MHz base,
# its metal-only changes, the 133 MHz grade and the square derivative. The
# modes and the power goal of each speed grade stand in a file of their own.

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
