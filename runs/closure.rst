Closure run
===========

Run closure-1 took a clean checkout of commit 29c3f56 through ``make
signoff`` with an empty ``build/``: synthesis with six resampler taps, the
layout flow with hold repair in every mode, the views, the sign-off run and
every own check. Run closure-2 then ran the sign-off command again on the
same layout with ``--record`` and wrote ``runs/signoff.csv``. The layout took
about 7 minutes to GDS on eight threads, and the whole target about 46
minutes.

The sign-off command gave 30 checks passed and one failed, ``rebuilt``,
because the committed LEF and timing models still came from the four-tap
layout. They were renewed from this run in commit 41003bc, which changes no
layout source, so the release run rebuilds the same layout and compares
them. Two own checks fail, and both stand in ``signoff/pending``::

   clock: full slow misses: duty-cycle distortion 61.2 ps over 40.0
   clock: low slow misses: duty-cycle distortion 60.3 ps over 40.0
   liberty check: full slow FAIL, 18 faults, tolerance 10 ps
   liberty check: low slow FAIL, 19 faults, tolerance 10 ps

Every other own check passed::

   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   [slow] shortest pulse 4.1030 ns (high) at u_stream_out.u_fifo.words[251]$_DFF_P_/CLK
   [fast] shortest pulse 4.1370 ns (high) at u_stream_out.u_fifo.words[135]$_DFF_P_/CLK
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   POWER-RATIO PASS: idle at 12.15% of full load, limit 15%
   lef check: PASS, 231 signal pins as in the DEF and the pin order, 2 supply pins on 228 TopMetal1 shapes
   check-repeat: the LEF and the four timing models came out the same twice

Before and after
----------------

Before is the first full pass (run final-3, four taps, layout of commit
47a7e92, and the project's checks on the same layout). After is run
closure-1. Slack is from the sign-off run, setup at the slow corner and hold
at the fast corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Before
     - After
   * - Size
     - Cells at synthesis (sign-off count)
     - 31,077 (``TAPS`` = 4)
     - 33,001 (``TAPS`` = 6)
   * - Size
     - Standard-cell area, utilization
     - 617,448 um2, 52.5%
     - 643,453 um2, 53.3%
   * - Setup
     - full / low / shift
     - +0.722 / +1.234 / +4.149 ns
     - +0.677 / +1.594 / +1.891 ns
   * - Recovery
     - shift, ``rst_ref_n`` through the reset bypass
     - +0.277 ns
     - passes (sign-off slack 63 of 63)
   * - Hold
     - full and low / shift
     - +0.017 / +0.004 ns
     - +0.038 / +0.038 ns
   * - Clock
     - Insertion, full / low, slow
     - 2.256 / 2.653 ns
     - 2.273 / 2.663 ns
   * - Clock
     - Skew with the SRAM clock pins, slow
     - 0.359 ns
     - 0.416 ns
   * - Clock
     - Duty-cycle distortion, full / low, slow
     - 64.5 / 45.5 ps
     - 61.2 / 60.3 ps (open)
   * - Clock
     - Shortest ``clk_core`` pulse in 2,000 switches, slow
     - 4.160 ns (clock unit only)
     - 4.103 ns (routed netlist, at a sink)
   * - Power
     - Idle share of full load
     - 11.03%
     - 12.15%
   * - Power
     - Static IR drop
     - 0.044%
     - 0.048%
   * - Function
     - Throughput, cycles per interferogram
     - 2,367
     - 2,367
   * - Function
     - Mutants, all / control
     - 26 of 30 / 16 of 20
     - 26 of 30 / 16 of 20, the other survivors caught by unit checks
   * - Views
     - Timing models against the flat block
     - not checked
     - 18 and 19 inputs over 10 ps at the slow corner (open)

Setup in ``shift`` fell from +4.149 to +1.891 ns and in ``full`` by 45 ps,
because the setup pass over every mode now trades slack for the hold
buffers that ``shift`` needed. The distortion in mode ``low`` rose by 15 ps:
timing repair after the tree sizes the combining gate's two inverters
apart, and the ``clk_ref`` side loses 43.5 ps against 28.1 ps for the
``clk_half`` side, as the duty-cycle record traces. No ECO stage was needed,
because the routed layout has no timing or design-rule violation left.

Not run
-------

The every-sink variant of the routed rate switch run (``RATE_EVERY_SINK=1``)
was not repeated on this layout. The default run watches 150 to 160 pins,
and on the four-tap layout it missed the fast-corner worst by 1 ps.

Closure run 3
-------------

Run closure-3 took a clean clone of commit f836bd0 through ``make
signoff`` on eight threads with an empty ``build/``. Against closure-1 it
adds the port buffers at the pins (``flow/post_global_place.tcl``), the
duty-cycle resizes after the tree (``flow/duty.tcl``) and the Liberty
comparison's own parasitics. The layout took about 7 minutes to GDS and the
whole target 46 minutes.

The sign-off command gave 31 checks passed and one failed, ``rebuilt``,
because the committed views came from the closure-1 layout. They were
renewed from this run in commit 67fa9b6, which changes no layout source::

   SIGNOFF FAIL ifp (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels

``record`` passed against ``runs/signoff.csv`` of closure-2, so no figure
moved by more than its 2%. Every own check passed::

   FOUR-STATE PASS: RTL and netlist without delays, seeds 1 2 3
   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   [slow] shortest pulse 4.1320 ns (low) at u_stream_out.u_fifo.u_rd_pointer_sync.stage2[1]$_DFF_PP0_/CLK, 131105.157 ns
   [fast] shortest pulse 4.1510 ns (high) at u_stream_out.u_fifo.words[4]$_DFF_P_/CLK, 262252.933 ns
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   clock: full slow: ... skew 0.442 ns, duty distortion 33.4 ps
   clock: full fast: ... skew 0.206 ns, duty distortion 15.6 ps
   clock: low slow: ... skew 0.442 ns, duty distortion 34.5 ps
   clock: low fast: ... skew 0.206 ns, duty distortion 14.5 ps
   POWER-RATIO PASS: idle at 11.22% of full load, limit 15%
   liberty check: full slow PASS, tolerance 10 ps
   liberty check: full fast PASS, tolerance 10 ps
   liberty check: low slow PASS, tolerance 10 ps
   liberty check: low fast PASS, tolerance 10 ps
   lef check: PASS, 231 signal pins as in the DEF and the pin order, 2 supply pins on 228 TopMetal1 shapes, ...
   check-repeat: the LEF and the four timing models came out the same twice

The unit benches, the planted mutants, the proof and the floorplan check
passed as well, each with its negative run.

.. list-table:: Figures of run closure-3 against closure-1
   :header-rows: 1

   * - Figure
     - closure-1
     - closure-3
   * - Setup slack at slow, full / low / shift (ns)
     - 0.677 / 1.594 / 1.891
     - 0.724 / 1.789 / 1.606
   * - Hold slack at fast, full and low / shift (ns)
     - 0.038 / 0.038
     - 0.064 / 0.061
   * - Cell area (um2), utilization
     - 643,453, 53.3%
     - 643,646, 53.3%
   * - ``clk_core`` insertion at slow, full / low, mean (ns)
     - 2.151 / 2.541
     - 1.998 / 2.451
   * - ``clk_core`` insertion at slow, full / low, latest (ns)
     - 2.273 / 2.663
     - 2.132 / 2.585
   * - Skew with the SRAM clock pins, slow / fast (ns)
     - 0.416 / 0.219
     - 0.442 / 0.206
   * - Duty-cycle distortion at slow, full / low (ps)
     - 61.2 / 60.3
     - 33.4 / 34.5
   * - Duty-cycle distortion at fast, full / low (ps)
     - 29.2 / 31.5
     - 15.6 / 14.5
   * - Shortest routed pulse, slow / fast (ns)
     - 4.103 / 4.137
     - 4.132 / 4.151
   * - Idle power share
     - 12.15%
     - 11.22%
   * - IR drop per rail
     - 0.048%
     - 0.065%
   * - Models against the flat block, worst functional port (ps)
     - 29.1 (``frm_tdata[28]``)
     - 5.1 (``ahb_haddr[13]``, setup)
   * - Models against the flat block, worst scan output (ps)
     - 8.5
     - 9.2 (``scan_out[0]``, mode low, setup)

The shortest routed pulse now sits on a clk_core sink without a gate, in a
low phase at the slow corner, rather than at the FIFO words. The scan
outputs remain the closest to the tolerance, through the slow repair
inverters described in the run record *Hand-off views*.

Closure run 4
-------------

Run closure-4 took a clean clone of commit 7964682 through ``make signoff``
on eight threads with an empty ``build/``. Against closure-3 it adds the 42
spare modules after global placement, the metal revision tie cells, the
ports' maximum transition of 0.5 ns and the repeaters in front of output
port buffers with long input wires (33 repeaters on 16 nets). The layout
took about 9 minutes to GDS.

The sign-off command gave 30 checks passed and two failed. ``rebuilt``
failed because the committed views came from the closure-3 layout, and
``faults`` because the scan-shift check counted the 42 spare flops as scan
flops outside the chains, so the planted fault ``scan_enable_stuck_low``
found its command failing on the clean copy. The views were renewed from
this run (commits a213b2c and 33d90b4) and the scan-shift check was
corrected (commit 4aaa193)::

   SIGNOFF FAIL ifp (not signed off): 30 passed; failed: rebuilt, faults; not applicable: frozen, levels

The own checks passed except scan-shift, for the same reason, and
check-liberty, whose context writer stopped on the new ``set_max_transition``
lines (``model_context: command not handled``). After the correction in
commit a9408f3, ``make check-liberty`` on the same build passed, and the
scan shift itself shifted every chain bit-exact in the same run::

   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   [slow] shortest pulse 4.1310 ns (low) at u_stream_out.u_fifo.u_rd_pointer_sync.stage2[3]$_DFF_PP0_/CLK, 32792.355 ns
   [fast] shortest pulse 4.1490 ns (low) at u_stream_out.u_fifo.u_rd_pointer_sync.stage2[3]$_DFF_PP0_/CLK, 131112.303 ns
   [simulation] chain 0: 585 flops, 649 bits shifted through, 0 mismatches (and the other seven)
   clock: full slow: ... insertion min 1.720 mean 2.016 max 2.124 (late 2.237) ns, ... skew 0.404 ns, duty distortion 38.2 ps
   clock: full fast: ... skew 0.242 ns, duty distortion 16.6 ps
   clock: low slow: ... insertion min 2.191 mean 2.486 max 2.595 (late 2.731) ns, ... skew 0.404 ns, duty distortion 39.8 ps
   clock: low fast: ... skew 0.242 ns, duty distortion 18.2 ps
   POWER-RATIO PASS: idle at 11.13% of full load, limit 15%
   liberty check: full slow PASS, tolerance 10 ps
   liberty check: full fast PASS, tolerance 10 ps
   liberty check: low slow PASS, tolerance 10 ps
   liberty check: low fast PASS, tolerance 10 ps
   low slow: scan outputs setup: 8 ports, worst difference -8.5 ps at scan_out[6]
   check-repeat: the LEF and the four timing models came out the same twice

The sign-off record was renewed from this layout with ``signoff run
signoff/ifp.toml --record --only bench,size,placement,routing,parasitics,slack,power,exceptions,sdc,constrained,goals,record``,
which renews all 19 recorded figures, so the record and the README now name
the same run.

The repeaters brought the scan outputs from 9.2 ps to 4.8 ps in mode
``full`` but only to 8.5 ps in mode ``low`` at the slow corner. Three of the
eight scan outputs (``scan_out[1]``, ``[6]`` and ``[7]``) are not driven by a
port buffer at their pin at all: repair during placement replaced their
port buffers by rebuffer cells away from the pin, so the repeater step,
which looks for the port buffers by name, left them alone. Putting a port
buffer back at each of those pins is the fix. It was not made in this
release, because it changes the layout and the whole closure would have to
be run again.

The duty-cycle distortion rose from 34.5 ps to 39.8 ps in mode ``low`` at the
slow corner. The resizes after the tree are rules chosen on the closure-1
layout, and the spare flops and repeaters changed the tree. It stays within
the 40 ps budget, by 0.2 ps.

.. list-table:: Figures of run closure-4 against closure-3
   :header-rows: 1

   * - Figure
     - closure-3
     - closure-4
   * - Setup slack at slow, full / low / shift (ns)
     - 0.724 / 1.789 / 1.606
     - 0.718 / 1.947 / 1.491
   * - Hold slack at fast, full and low / shift (ns)
     - 0.064 / 0.061
     - 0.055 / 0.055
   * - Cell area (um2), utilization
     - 643,646, 53.3%
     - 651,723, 53.5% (with 714 spare cells)
   * - Cells after synthesis
     - 33,001
     - 33,239
   * - ``clk_core`` insertion at slow, full / low, latest (ns)
     - 2.132 / 2.585
     - 2.124 / 2.595
   * - Skew with the SRAM clock pins, slow / fast (ns)
     - 0.442 / 0.206
     - 0.404 / 0.242
   * - Duty-cycle distortion at slow, full / low (ps)
     - 33.4 / 34.5
     - 38.2 / 39.8
   * - Duty-cycle distortion at fast, full / low (ps)
     - 15.6 / 14.5
     - 16.6 / 18.2
   * - Shortest routed pulse, slow / fast (ns)
     - 4.132 / 4.151
     - 4.131 / 4.149
   * - Idle power share
     - 11.22%
     - 11.13%
   * - IR drop per rail
     - 0.065%
     - 0.051%
   * - Models against the flat block, worst functional port (ps)
     - 5.1 (``ahb_haddr[13]``)
     - 3.6 (``ahb_haddr[0]``, fast)
   * - Models against the flat block, worst scan output (ps)
     - 9.2 (``scan_out[0]``, low, slow)
     - 8.5 (``scan_out[6]``, low, slow)
   * - ``clk_fab`` reference register, slow, late / early (ns)
     - 1.732 / 1.567
     - 1.564 / 1.415

Release 1.3 trials
------------------

The RTL changes for power and the new flow steps were taken to GDS in nine
trials, each a clean clone on eight threads, judged with the sign-off
parasitics (``signoff run ... --only parasitics,slack,electrical,power`` and
more), ``make check-clock``, ``make check-liberty`` and ``make power-ratio``
before the release run.

* trial-1 (3dc764a): the sign-off power check could not run, because its
  gate-level build refused the netlist: a new port buffer's input and output
  had been written under one net name (``assign n = n``), since the pin net
  had a new name and the old net kept the port's. Fixed in 9c2362c. The
  same netlist passed the simulator's four-state and random-start runs,
  which treat the loop as a held value.
* trial-2 (9c2362c): power 22.89 mW, duty-cycle distortion 30.2 and
  21.9 ps. The timing models missed the flat block by 10.4 ps at
  ``scan_out[5]`` in mode low at the slow corner, over the 10 ps tolerance.
* trial-4 (42c49ef, port buffers of size 1 and 2 made buf_4): 11.2 ps at
  ``scan_out[5]``. The path ran from the chain's end through an inv_1 that
  drove 175 fF with a 0.9 ns edge.
* trial-5 (0b1a113, weak chain cells made size 4): 10.2 ps at
  ``scan_out[6]``, whose chain end flop drove 149 fF of wire.
* trial-6 (60f2caa, a buf_8 next to the chain's driver): 10.7 ps at
  ``scan_out[6]``; the flop's own functional net still had 88 fF and a
  0.56 ns edge. The idle ratio read 15.68% against 15%, because the busy
  load had dropped by 28% while the idle power stayed at 2.83 mW, 2.0 mW of
  it in the ungated clock trees.
* trial-7 (f4fd783, heavy chain end flops made sdfrbpq_2, ungated leaves at
  size 4): every view check passed (scan outputs 9.0 ps, AHB hold 9.9 ps,
  both mode low, slow corner), duty 26.1 and 18.4 ps, power 22.74 mW, but
  the idle ratio read 15.12%.
* trial-8 (99afdfd, every ungated clk_core tree cell made smaller): the
  duty-cycle stage read 120.6 ps after its corrections, because the root's
  edges slowed, and the run was stopped after global routing.
* trial-9 (8992008, the clk_core leaves to size 2 or 4 and the cells above
  them kept): the idle ratio read 15.10%, with 1.7 ps of hold; the flow
  went back to trial-7 (b2d882f).
* trial-10 (44735ee, every cell of the ungated clk_fab tree at the smallest
  size whose edge stays within 0.15 ns): 54 of the tree's 62 cells became
  smaller, and ``make power-ratio`` read the idle ratio at 13.95%, on the
  sign-off parasitics of a trial build of the same flow. Its clean rebuild,
  run closure-6 (``make signoff`` from an empty ``build/``, ``6_final.def``
  MD5 1351abf1…), gave ``power_mw`` 22.457, setup +0.677 ns (full, slow)
  and hold +0.027 ns (fast) in the record run; this is the release layout
  (run record *Release 1.3*).

``make check-liberty`` and ``make power-ratio`` are the project's own
checks, and each has a planted fault in the release configuration that
cannot be judged while the clean check fails, so both had to pass before
the release run.
