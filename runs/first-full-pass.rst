First full pass
===============

The first full pass took ifp from the placed design through the clock tree,
global and detailed routing, antenna repair, fill and GDS (``make finish``),
and ran the whole sign-off on ``6_final.def`` and ``6_final.gds``. We made
three such runs. Run full-1 was built on commit 0bb3aba with uncommitted
changes (the layout scripts of this pass), run full-2 on commit 10cc3b9 with
uncommitted changes (the same scripts with the fixes below, and RTL edits of
the stream FIFOs and the register file that were in progress), and run full-3
on commit 4950e84 with uncommitted changes (committed RTL, the scripts with
``CAP_MARGIN`` added, and edits of the scan and boundary scripts made
alongside). All three sign-off runs used the project's configuration with
``def`` set to ``6_final.def``, as it stood before the unread AHB inputs and
the crossings were listed in it.

Clock tree
----------

The first tree put a chain of ten buffers, 1.4 ns long, ahead of the divider
register, because the tree builder balanced the divider and the clock unit's
registers against the latest ``clk_core`` sink. Every ``clk_half`` edge came
that much later, and the insertion delay in mode ``low`` reached 4.54 ns at the
slow corner against the 3.6 ns limit. The clock unit now sits in a region
behind the ``clk_ref`` pin, the pin drives the divider and the source gate
directly, the other clock unit registers hang on two buffers, and those nets
are kept out of the tree. The clock gates are moved to the centroid of their
sinks before the tree is built, the leaves take at most 8 sinks, and the clock
nets above the leaves run on Metal4 and Metal5 with a double-width,
double-spacing rule (327 nets in full-2). The constraints are read again with
the tree built before timing is repaired.

The project's clock report (``make check-clock``) on full-2, with the
sign-off run's parasitics::

   clock: full slow: 3773 sinks (15 SRAM pins), insertion min 1.821 mean 2.122 max 2.210 (late 2.328) ns, SRAM 1.821 to 2.172 ns, skew 0.389 ns, duty distortion 50.7 ps
   clock: low slow: 3773 sinks (15 SRAM pins), insertion min 2.181 mean 2.482 max 2.570 (late 2.706) ns, SRAM 2.181 to 2.532 ns, skew 0.389 ns, duty distortion 52.7 ps
   clock: full fast: ... skew 0.214 ns, duty distortion 27.0 ps
   clock: low fast: ... skew 0.214 ns, duty distortion 26.1 ps
   check-clock: the placed design without a tree was refused, as it must be

On full-3 the same report gives 2.207 ns (full) and 2.569 ns (low) of
insertion delay, 0.345 ns of skew, and 48.6 and 52.2 ps of distortion at the
slow corner. Insertion delay and skew meet their limits. Duty-cycle distortion misses the
40 ps budget at the slow corner in both modes. A trace of the clock paths
shows why: each clock gate (sg13g2_slgcp_1 driving its first tree buffer)
shortens the high phase by about 30 ps, each buffer of the tree lengthens it
by 5 to 9 ps, and an inverter pair changes it by a few ps. Gated sinks end
near -40 ps and ungated sinks near +45 ps, and in mode ``low`` the divider
branch adds about 20 ps to all of them. A tree of inverters alone gave
49 ps, and so did the stock cell choice. The cure needs buffers below the
gates and inverters above them, which a two-pass tree did not give (127 ps
at placement), so it is still open.

Sign-off
--------

Full-1 failed on placement, electrical and slack among others::

   FAIL  placement    2 of 3 items passed
           fail legal: check_placement: region placement (35): rebuffer7511, rebuffer7512 and 33 more
   FAIL  electrical   27 of 28 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: clk_scan, scan_in[0], ...
   FAIL  slack        54 of 63 items passed
           fail setup/shift/slow_1p08V_125C: -2.0899 ns, u_clocks.u_request_half.stage2$_DFF_PN0_/Q to u_ahb.u_rate_sync.stage1$_DFF_PP0_/D
           fail hold/shift/fast_1p32V_m40C: -0.11917 ns, u_stream_in.u_fifo.wr_gray[0]$_DFFE_PP0P_/Q to u_stream_in.u_fifo.u_wr_pointer_sync.stage1[0]$_DFF_PP0_/D; 85 of 14360 endpoints miss

TW's read register strip lies in the FFT channel on top of the strips of FFT2
and FFT3, so the legalizer left TW's registers and repair buffers outside
their box. The read register regions are now dropped before the tree, once
placement has done its work, and only the clock unit keeps its region. The
scan ports are under case analysis in the functional modes, so port
buffering skipped them; each now gets a buffer. The rate in use crosses from
the clock unit's ``clk_half`` register to the register file's synchronizer,
which runs on ``clk_scan`` in shift; the shift constraints now bound it like
every other crossing. The shift hold misses at the FIFO pointer
synchronizers did not return in full-2, whose FIFOs were rewritten.

Full-2 ended ``SIGNOFF FAIL``. Its layout checks (placement, grid, antenna,
routing, IR drop, DRC, LVS) passed. What failed::

   FAIL  electrical   25 of 28 items passed
           fail capacitance/full/slow_1p08V_125C: 1 pins over; worst u_tw.u_macro/A_DOUT[19] 70.68 fF (at most 64)
   FAIL  slack        62 of 63 items passed
           fail recovery/shift/slow_1p08V_125C: -0.074511 ns (at least 0), rst_ref_n to u_cal1.u_read.rdata[62]$_DFF_PP0_/RESET_B; 8 of 2533 endpoints miss, by 0.5886 ns in all
   ERROR rtl          0 of 1 items passed
           error run: ... rtl/ifp_async_fifo.sv:48: ERROR: syntax error, unexpected TOK_ID
   FAIL  structure, crossings, mutants; ERROR record

The capacitance miss is TW's output to its read register in the FFT
channel. TW's pins face north into the 80 um gap between FFT2 and FFT3, which
the halos leave without rows, so the first cell on each output stands some
200 um away. The recovery miss is the
test-mode bypass of the core reset: in shift, ``rst_ref_n`` reaches 2,533
reset pins through a chain of 45 small buffers (8.08 ns against 8.33 ns
less 0.33 ns of recovery). The flow times mode ``full``, where case analysis
cuts this path, so no repair looks at it. The ``rtl`` error came from an RTL
edit in progress, and structure (unread AHB inputs), crossings (no
``[[crossing]]`` entries), mutants (83%) and record (no row in
``runs/signoff.csv``) do not depend on the layout.

Full-3 ended ``SIGNOFF FAIL`` too, but slack passed in every mode and
corner (63 of 63), with the shift recovery path at +0.832 ns. The capacitance
miss stayed, at ``u_tw.u_macro/A_DOUT[15]`` with 74.9 fF, because a margin
cannot put a buffer where there are no rows. New in full-3, the gate-level
runs of the testbench fail on the synthesized netlist as well as on the final
one, so the power and IR checks, which need the workload, could not run::

   FAIL  gatesim      9 of 20 items passed
           fail synth/test=workload: ... got tlast 0 tuser c0 tdata 0049ffee, expected tlast 0 tuser c0 tdata 0048ffec
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed

The same netlists pass equivalence. The cause was outside the design: the
bench's vectors were regenerated for six resampler taps, as a trial of the
``TAPS`` choice, while this run read them, and the netlists have four taps.
The vectors went back to four taps, and the gate-level runs of the next full
pass passed.

Worst paths of full-2, slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Worst setup path
   * - full
     - slow
     - 0.790
     - 0.173
     - ``u_pos.u_macro`` to ``u_pos.g_read_b.u_read.rdata[29]``
   * - full
     - fast
     - 3.245
     - 0.015
     - ``ahb_haddr[3]`` to ``u_ahb.ahb_hrdata[4]``
   * - low
     - slow
     - 1.812
     - 0.173
     - ``ahb_haddr[3]`` to ``u_ahb.ahb_hrdata[4]``
   * - low
     - fast
     - 3.245
     - 0.015
     - ``ahb_haddr[3]`` to ``u_ahb.ahb_hrdata[4]``
   * - shift
     - slow
     - -0.075
     - 0.173
     - ``rst_ref_n`` to ``u_cal1.u_read.rdata[62]`` (recovery)
   * - shift
     - fast
     - 4.992
     - 0.015
     - ``rst_ref_n`` to ``u_cal1.u_read.rdata[62]`` (recovery)

The worst hold path at the fast corner is ``u_ingest.cal_wdata_q[10]`` into
``u_cal1.u_macro``, at 15 ps in both functional modes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-1
     - full-2
     - full-3
   * - Setup, full, slow (ns)
     - 0.646
     - 0.790
     - 0.716
   * - Setup, shift, slow (ns)
     - -2.090
     - -0.075
     - 0.832
   * - Hold, full, fast (ns)
     - 0.007
     - 0.015
     - 0.019
   * - Hold, shift, fast (ns)
     - -0.119
     - 0.015
     - 0.011
   * - Cell area (um2)
     - 633,696
     - 611,596
     - 613,115
   * - Router violations
     - 0
     - 0
     - 0
   * - Static IR drop (%)
     - 0.04
     - 0.06
     - not run
   * - Failed checks
     - 7
     - 7
     - 7

Not done
--------

Duty-cycle distortion is over budget (48.6 and 52.2 ps at the slow corner in
full-3, and more on the committed layouts below). The shift recovery path
passed in full-3 by placement alone, since no step of the flow times it.
Timing in the flow itself covers mode ``full`` only, so shift and low are
seen first at sign-off. The SRAM views are the kit's Liberty files at the
slow and fast corners.

Runs on committed layouts
-------------------------

The last three runs were built from a clean checkout of a commit, with
``make place finish`` and ``signoff run signoff/ifp.toml --record``, so that
their figures belong to that commit.

Final-1 (commit 71bf3fe) passed every layout check that finished. Two items
failed::

   FAIL  electrical   19 of 28 items passed
           fail capacitance/full/slow_1p08V_125C: 1 pins over; worst u_tw.u_macro/A_DOUT[15] 82.08 fF (at most 64)
   FAIL  slack        62 of 63 items passed
           fail hold/shift/fast_1p32V_m40C: -0.001924 ns (at least 0), u_ahb.tw_req_wdata[29]$_DFF_PP0_/Q to u_twiddle.access_wdata[29]$_DFF_PP0_/D; 2 of 14416 endpoints miss

Its DRC step did not finish, because the run's build folder was removed for
the next layout while DRC ran. The capacitance miss led to turning TW to face
south (commit 47a7e92): its read registers now sit in the south band at its
pins, and TW's read slack at placement rose from +0.45 to +1.92 ns. The new
placement also cleared the shift hold miss, which had been 2 ps on a crossing
whose two ends share clk_scan in shift. No ECO was needed.

Final-2 (commit 47a7e92) passed every check but the mutants::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1848 s
   SIGNOFF FAIL ifp (not signed off): 27 passed; failed: mutants

One survivor, a scan clock inverted into the fabric clock tree, acts only in
test mode, which no bench run used. A bench run in test mode (commit
def1080) catches it, and final-3 reran the sign-off on the same layout with
that bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-1
     - final-2
     - final-3
   * - TW output load, slow (fF, limit 64)
     - 82.08
     - within limit
     - within limit
   * - Hold, shift, fast (ns)
     - -0.002
     - passes
     - passes
   * - Worst hold of all modes (ns)
     - -0.002
     - 0.004
     - 0.004
   * - Mutants caught, all modules
     - 25 of 30
     - 25 of 30
     - 26 of 30
   * - Idle power ratio (%)
     - 11.80
     - 11.03
     - not rerun (same layout)
   * - Duty-cycle distortion, slow (ps)
     - 65.0 / 63.9
     - 64.5 / 45.5
     - not rerun (same layout)

The clock check and the power ratio figures of final-1 and final-2 come from
``make check-clock`` and ``make power-ratio`` on each run's routed netlist
with its sign-off parasitics. Insertion delay on final-2 was 2.256 ns at full
rate and 2.653 ns at low rate, with 0.359 ns of skew, at the slow corner.

Final-3 (commit def1080, the layout of 47a7e92, since no RTL or layout input
changed) gave::

   PASS  mutants      2 of 2 items passed, 618 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ifp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable only because the clean checkout had no locked
limits beside it. Its main figures, written to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - full
     - 0.722
     - 2.920
     - 0.142
     - 0.017
   * - low
     - 1.234
     - 2.920
     - 0.142
     - 0.017
   * - shift
     - 0.277
     - 5.229
     - 0.067
     - 0.004

Static IR drop was 0.044% (0.53 mV) with the chip's straps as feed points,
utilization 52.5%, 39,835 placed cells, 2.62 m of signal wire and no router
violation. Hold at the fast corner in shift is thin (4 ps), on the crossings
whose two ends share clk_scan in shift, which the flow does not repair.

Final-4 ran ``make signoff`` on a clean checkout of commit c9d289b, which
changes no design input, with the locked limits beside it. It rebuilt the
same layout in 26 minutes and gave::

   PASS  drc          3 of 3 items passed, 1297 s
   SIGNOFF PASS ifp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks passed but the clock check, which missed on duty-cycle
distortion alone (64.5 ps in full and 45.5 ps in low at the slow corner)::

   FOUR-STATE PASS: RTL and netlist without delays, seeds 1 2 3
   RATE-SWITCH PASS: clock unit output only, cell delays of both corners, no wires or clock tree
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   check_layout: all passed
   clock: full slow misses: duty-cycle distortion 64.5 ps over 40.0
   POWER-RATIO PASS: idle at 11.03% of full load, limit 15%
