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
