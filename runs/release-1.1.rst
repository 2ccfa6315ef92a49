Release 1.1
===========

Release 1.1 is commit 788c503 (tag ``v1.1``). A clean clone of it, with an
empty ``build/`` and the locked limits beside it, ran ``make signoff``, then
``make views``, then ``signoff run signoff/ifp.toml --release``, each on
eight threads pinned to CPUs 0 to 7. The three steps took 55 minutes, 13 seconds
and 23 minutes.

``make signoff``
----------------

The layout is the same as that of run closure-3: every figure in the
sign-off report equals that run's. The sign-off run gave::

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  faults       5 of 5 items passed, 36 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels

``rebuilt`` proved the committed LEF and the four timing models equal to the
ones just built. Every own check passed, and the target ended with exit 0::

   FOUR-STATE PASS: RTL and netlist without delays, seeds 1 2 3
   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   clock: full slow: ... skew 0.442 ns, duty distortion 33.4 ps
   clock: low slow: ... skew 0.442 ns, duty distortion 34.5 ps
   POWER-RATIO PASS: idle at 11.22% of full load, limit 15%
   liberty check: full slow PASS, tolerance 10 ps
   liberty check: full fast PASS, tolerance 10 ps
   liberty check: low slow PASS, tolerance 10 ps
   liberty check: low fast PASS, tolerance 10 ps
   check-repeat: the LEF and the four timing models came out the same twice
   make signoff exit 0

The rate switch on the clock unit, the unit benches, the planted mutants,
the proof, the floorplan check and the LEF check passed too, each with its
negative run.

``make views``
--------------

``make views`` wrote the GDS, LEF, netlist, SPEF at both corners, the
constraints of the three modes, the pin order and the four timing models
into ``build/views`` again, and ended with exit 0.

``signoff run --release``
-------------------------

::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  faults       8 of 8 items passed, 356 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels

All eight planted faults were caught, the three release-only ones
(``slow_clock_branch``, ``open_unit_gates``, ``model_without_arc``)
included. Release 1.1 is signed off.

What the run left out, as its notes say: the kit's extra DRC rules and the
density check are not run at a release of over 10,000 cells; the SRAM
macros are black boxes to DRC and LVS; the RTL comparison and the timing
hold ``scan_en`` at 0 and leave the scan outputs out; the extraction rules
are nominal, with the corners scaled from them; ``rst_ref_n`` is timed by
its maximum delay alone; power activity comes from a run without cell
delays. The mutant score is 26 of 30 and 16 of 20, with the survivors
listed in the report.

From the README
---------------

At the release the views of closure-3 were committed and nothing was
pending. Release 1.2 superseded release 1.1, which stays buildable from its
commit.
