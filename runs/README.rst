Runs
====

One row per run that decided something, newest last. Figures come from the
run's own reports. WNS and TNS are setup slack at the slow corner in mode
``full`` unless the row says otherwise. A dash marks a figure that the stage
does not produce. Hold is the worst hold slack of the functional modes at
the fast corner. Overflow counts gcell edges over their capacity after global
routing, DRC counts the router's and the decks' markers, and area is the
standard-cell area with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - full-1
     - 0bb3aba with uncommitted changes
     - GDS, sign-off FAIL
     - 0.646
     - 0.000
     - 0.007
     - 0
     - 0
     - 633,696 um2 (52.2%)
     - First full pass
   * - full-2
     - 10cc3b9 with uncommitted changes
     - GDS, sign-off FAIL
     - 0.790
     - 0.000
     - 0.015
     - 0
     - 0
     - 611,596 um2 (52.4%)
     - First full pass
   * - full-3
     - 4950e84 with uncommitted changes
     - GDS, sign-off FAIL
     - 0.716
     - 0.000
     - 0.019
     - 0
     - 0
     - 613,115 um2 (52.4%)
     - First full pass
   * - final-1
     - 71bf3fe
     - GDS, sign-off stopped in DRC
     - see record
     - 0.000
     - -0.002 (shift, fast)
     - 0
     - not finished
     - see record
     - First full pass
   * - final-2
     - 47a7e92
     - GDS, sign-off FAIL (mutants only)
     - 0.277 (worst of all modes)
     - 0.000
     - 0.004
     - 0
     - 0
     - 617,450 um2 (52%)
     - First full pass
   * - final-3
     - def1080
     - GDS, sign-off PASS
     - 0.722 (shift, slow: 0.277)
     - 0.000
     - 0.004 (shift, fast)
     - 0
     - 0
     - 617,448 um2 (52.5%)
     - First full pass
   * - final-4
     - c9d289b
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - 0.722 (shift, slow: 0.277)
     - 0.000
     - 0.004 (shift, fast)
     - 0
     - 0
     - 617,448 um2 (52.5%)
     - First full pass
   * - taps-6
     - 5a02a67
     - GDS, sign-off slack and electrical only, slack FAIL
     - 0.682 (shift, slow: -0.809)
     - see record
     - 0.033 (shift, fast)
     - 3
     - 0 (router only)
     - 643,667 um2 (53%)
     - Six resampler taps
   * - modes-1
     - 67ba58e
     - GDS, sign-off slack only (PASS)
     - 0.695 (worst of all modes)
     - 0.000
     - 0.028 (all modes)
     - 0
     - 0 (router; decks not run)
     - 615,728 um2 (52.5%)
     - Mode timing in the flow
   * - mut-1
     - 3c4dd0c
     - RTL, sign-off design, bench and mutants PASS (26 of 30, 16 of 20)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Surviving mutants
   * - mut-3
     - 2e694ee
     - RTL, sign-off design, bench and mutants PASS (26 of 30, 16 of 20);
       unit checks catch 7 of the 8 survivors and a proof covers the eighth
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Surviving mutants
   * - views-1
     - 66b538a, layout of 3c4dd0c
     - Hand-off views, ``make check-views`` FAIL (timing models, 22 ports at the slow corner)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Hand-off views
   * - rate-switch-routed-1
     - 0483495, layout of 3c4dd0c
     - rate switch run on the routed netlist, PASS (4.101 ns slow, 4.139 ns
       fast)
     - -
     - -
     - -
     - -
     - -
     - -
     - Rate switch on the routed netlist
   * - rate-switch-routed-2
     - e2ee403, layout of 3c4dd0c
     - the same with every sink watched, PASS (4.101 ns slow, 4.138 ns fast)
     - -
     - -
     - -
     - -
     - -
     - -
     - Rate switch on the routed netlist
   * - faults-1
     - ba37e36 on the layout of 3c4dd0c
     - Planted faults, 4 of 4 caught in sign-off, 5 of 6 with the release
       faults (the clock check fails clean), 6 of 6 by hand
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Planted faults
   * - duty-c-below
     - 3c4dd0c with uncommitted changes
     - GDS, sign-off parasitics, slack and clocks only
     - 0.711
     - -
     - -0.102 (shift, slow)
     - -
     - 0 (router)
     - see record
     - Duty-cycle distortion of clk_core
   * - duty-c-pair
     - 3c4dd0c with uncommitted changes
     - GDS, sign-off parasitics, slack and clocks only
     - 0.772 (worst of all modes)
     - -
     - -0.020 (shift, fast)
     - -
     - 0 (router)
     - see record
     - Duty-cycle distortion of clk_core
   * - duty-f3
     - 3c4dd0c with uncommitted changes
     - GDS, sign-off parasitics only
     - -
     - -
     - -
     - -
     - 0 (router)
     - see record
     - Duty-cycle distortion of clk_core
   * - closure-1
     - 29c3f56
     - ``make signoff`` from a clean checkout, 30 checks passed, ``rebuilt``
       failed (views of the four-tap layout)
     - 0.677 (shift, slow: 1.891)
     - 0.000
     - 0.038 (all modes)
     - 8 (router clean)
     - 0
     - 643,453 um2 (53.3%)
     - Closure run
   * - closure-2
     - 29c3f56
     - sign-off with ``--record`` on the layout of closure-1
     - 0.677
     - 0.000
     - 0.038
     - \-
     - 0
     - 643,453 um2 (53.3%)
     - Closure run
   * - release-1.0
     - 6a645ce
     - ``make signoff`` SIGNOFF PASS (own checks: clock and views fail),
       ``--release`` FAIL on the clock check's fault
     - 0.677
     - 0.000
     - 0.038
     - \-
     - 0
     - 643,453 um2 (53.3%)
     - Release 1.0
   * - pb-1
     - 8efd07f
     - ``make signoff`` from a clean clone, 31 checks passed, ``rebuilt``
       failed (views of closure-1); own checks: clock and views fail
     - 0.718
     - 0.000
     - 0.072
     - \-
     - 0
     - 643,898 um2 (53.3%)
     - Hand-off views
   * - duty-w
     - 29c3f56
     - resizes timed on the routed closure-1 layout with its sign-off
       parasitics, no new layout
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Duty-cycle distortion of clk_core
   * - duty-d
     - aa219ad without the clk_ref side rule, placement of pb-1
     - GDS and sign-off parasitics on six threads; clock check 38.7 / 34.8 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Duty-cycle distortion of clk_core
   * - closure-3
     - f836bd0
     - ``make signoff`` from a clean clone, 31 checks passed, ``rebuilt``
       failed (views of closure-1); every own check passed
     - 0.724 (shift, slow: 1.606)
     - 0.000
     - 0.064 (shift: 0.061)
     - \-
     - 0
     - 643,646 um2 (53.3%)
     - Closure run
   * - release-1.1
     - 788c503
     - ``make signoff`` SIGNOFF PASS, every own check passed; ``--release``
       SIGNOFF PASS, 8 of 8 faults caught
     - 0.724 (shift, slow: 1.606)
     - 0.000
     - 0.064 (shift: 0.061)
     - \-
     - 0
     - 643,646 um2 (53.3%)
     - Release 1.1
   * - closure-4
     - 7964682
     - ``make signoff`` from a clean clone, 30 checks passed, ``rebuilt``
       (views of closure-3) and ``faults`` (scan-shift counting the spare
       flops) failed; own checks passed but scan-shift and check-liberty,
       both corrected and check-liberty passed on the same build
     - 0.718 (shift, slow: 1.491)
     - 0.000
     - 0.055 (shift: 0.055)
     - \-
     - 0
     - 651,723 um2 (53.5%)
     - Closure run
   * - eco-revision-1
     - closure-4 layout, change scripts of 2ee0b35
     - metal revision 1 in 36 s, two nets rerouted; metal-only sign-off
       passed every check that it reached and was stopped before mutants
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - Spare cells and metal-only changes
   * - rehearsal-1
     - closure-4 layout, change scripts of 2ee0b35
     - sticky bit on eight spare cells, 21 nets rerouted; metal-only
       sign-off of the patched RTL
     - 0.718
     - 0.000
     - 0.055
     - \-
     - 0
     - \-
     - Spare cells and metal-only changes
   * - rehearsal-2
     - closure-4 layout, change scripts of 41e18a7
     - rehearsal with the reset leaf fix; parasitics, electrical, slack,
       frozen and equiv passed
     - 0.718
     - 0.000
     - 0.055
     - \-
     - 0
     - \-
     - Spare cells and metal-only changes
   * - rate-switch-routed-3
     - closure-4 layout, scripts of 2861ec6
     - every sink watched, 2,000 switches at each corner: 4.131 ns slow,
       4.149 ns fast
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Rate switch on the routed netlist
   * - release-1.2
     - e217cf1 (base ``make signoff`` on 6c5eb74)
     - ``make signoff`` SIGNOFF PASS, every own check passed; ``--release``
       for ``ifp`` and ``ifp_eco``; see the record
     - 0.718 (shift, slow: 1.491)
     - 0.000
     - 0.055 (shift: 0.055)
     - \-
     - 0
     - 651,723 um2 (53.5%)
     - Release 1.2
   * - trial-1
     - 3dc764a
     - GDS; parasitics, slack, power run
     - 0.819
     - 0.000
     - 0.029
     - \-
     - \-
     - \-
     - Closure, section *Release 1.3 trials*
   * - trial-2
     - 9c2362c
     - GDS; parasitics, slack, power, clock and view checks
     - 0.799
     - 0.000
     - 0.046
     - \-
     - \-
     - \-
     - Closure, section *Release 1.3 trials*
   * - trial-3
     - 9c2362c, placement density 0.62
     - GDS; parasitics and clock check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Duty-cycle distortion of clk_core
   * - duty-12
     - 913985d (release 1.2 with the duty-cycle stage)
     - GDS; parasitics and clock check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Duty-cycle distortion of clk_core
   * - trial-4
     - 42c49ef
     - GDS; parasitics, slack, power, clock and view checks
     - 0.659
     - 0.000
     - 0.029
     - \-
     - \-
     - \-
     - Closure, section *Release 1.3 trials*
   * - trial-5
     - 0b1a113
     - GDS; sign-off subset with record, clock and view checks
     - 0.643
     - 0.000
     - 0.023
     - \-
     - 0
     - 661,581 um2
     - Closure, section *Release 1.3 trials*
   * - trial-6
     - 60f2caa
     - GDS; sign-off subset with record, clock, view and power-ratio checks
     - 0.649
     - 0.000
     - 0.026
     - \-
     - 0
     - 658,843 um2
     - Closure, section *Release 1.3 trials*
   * - trial-7
     - f4fd783
     - GDS; sign-off subset with record, clock, view and power-ratio checks
     - 0.699
     - 0.000
     - 0.047
     - \-
     - 0
     - 657,179 um2
     - Closure, section *Release 1.3 trials*
   * - trial-8
     - 99afdfd
     - global route; stopped, duty-cycle stage read 120.6 ps
     - 0.637 (global route)
     - \-
     - 0.100 (global route)
     - \-
     - \-
     - \-
     - Closure, section *Release 1.3 trials*
   * - closure-5
     - 2f0ecbc (layout of f4fd783, trial-7)
     - ``make signoff`` SIGNOFF PASS; own checks pass but the idle ratio
       (15.12%)
     - 0.699 (shift, slow: 5.345)
     - 0.000
     - 0.047
     - \-
     - 0
     - 657,179 um2
     - Release 1.3
   * - release-1.3
     - 2f0ecbc (rehearsal at e4461ae)
     - ``ifp_eco --release`` SIGNOFF PASS; ``ifp --release`` FAIL on one
       fault; rehearsal stopped in its change script
     - 0.699
     - 0.000
     - 0.047
     - \-
     - 0
     - 657,179 um2
     - Release 1.3
   * - rehearsal-3
     - trial-7 layout, change script of bd50247
     - ``make rehearsal`` on the 1.3 base: SIGNOFF PASS ifp_eco, 32 passed
       (working tree, not a clean clone)
     - 0.699
     - 0.000
     - 0.047
     - \-
     - 0
     - \-
     - Release 1.3
   * - trial-10
     - flow of 44735ee, in a working copy before that commit
     - GDS; extraction and ``make power-ratio``: idle 13.95%
     - 0.656 (global route)
     - 0.000
     - 0.101 (global route)
     - \-
     - \-
     - \-
     - Closure, section *Release 1.3 trials*
   * - closure-6
     - 44735ee (views and record committed as a879456)
     - ``make signoff`` from an empty build: 31 passed, rebuilt failed on
       the views of trial-7 until they were committed; every own check
       passes, idle ratio 13.95%
     - 0.677 (shift, slow: 4.751)
     - 0.000
     - 0.027
     - \-
     - 0
     - 659,157 um2
     - Release 1.3
   * - release-1.3-2
     - a879456, build of closure-6
     - ``ifp --release`` SIGNOFF PASS, 32 passed, eight faults caught;
       ``make eco`` and ``ifp_eco --release`` SIGNOFF PASS, 32 passed
     - 0.677
     - 0.000
     - 0.027
     - \-
     - 0
     - 659,157 um2
     - Release 1.3
   * - rehearsal-4
     - a879456, build of closure-6
     - ``make rehearsal`` on the release base: SIGNOFF PASS ifp_eco, 32 passed
     - 0.677
     - 0.000
     - 0.027
     - \-
     - 0
     - \-
     - Release 1.3
   * - signoff-14a
     - 1270370
     - ``make signoff`` from an empty build: the base rebuilt as release
       1.3's ``6_final.def`` (MD5 1351abf1); ``ifp`` FAIL on the views
       (stamps) only; first grade layout: ``ifp_133`` FAIL on the views and
       the record, duty-cycle 51.8 ps and one port buffer at 144 um;
       ``ifp_eco`` FAIL without the revision netlist
     - 0.677 (ifp), 0.109 (ifp_133)
     - 0.000
     - 0.027, 0.077
     - \-
     - 0
     - 659,157 um2
     - Speed grade at 133 MHz
   * - eco-14b
     - 1270370 with the revision netlist built
     - ``signoff run signoff/ifp_eco.toml`` on the base of signoff-14a:
       SIGNOFF PASS ifp_eco, 32 passed
     - 0.677
     - 0.000
     - 0.027
     - \-
     - 0
     - \-
     - Speed grade at 133 MHz
   * - grade-measure-2
     - 892097a
     - ``signoff run signoff/ifp_133.toml -D variant=base --only timing``
       on the release 1.3 layout: 30 endpoints fail in full at slow
     - -0.131
     - -3.485
     - 0.027
     - \-
     - \-
     - \-
     - Speed grade at 133 MHz
   * - grade-margins-1
     - 5f3e741
     - Read margins of the ten macros at 7.5 ns on the release 1.3 layout
     - -0.131 (POS)
     - \-
     - \-
     - \-
     - \-
     - \-
     - Speed grade at 133 MHz
   * - grade-try-2
     - the changes of 4bee5ae, committed after the run
     - Grade layout from the tree on, with the delay chains sized and the
       port buffers returned: ``ifp_133`` 31 passed, FAIL on the views and
       record only; every own check passes (duty 31.4 ps, port buffers
       74.1 um)
     - 0.100
     - 0.000
     - 0.088 (0.084 in shift)
     - 0
     - 0
     - 658,850 um2
     - Speed grade at 133 MHz
   * - grade-margins-2
     - 5f3e741
     - Read margins on the grade's layout: POS leads its read registers by
       0.209 ns without derates
     - 0.113 (POS)
     - \-
     - \-
     - \-
     - \-
     - \-
     - Speed grade at 133 MHz
   * - grade-record-1
     - 892097a
     - ``signoff run signoff/ifp_133.toml --record`` on grade-try-2 with its
       views committed: SIGNOFF PASS ifp_133, 32 passed
     - 0.100
     - 0.000
     - 0.088 (0.084 in shift)
     - \-
     - 0
     - 658,850 um2
     - Speed grade at 133 MHz
   * - power-busy-4, power-idle-4, eclipse-4
     - 1270370
     - Power of the 120 MHz layout again: busy 26.483 mW, idle 2.438 mW,
       eclipse 26.617 and 13.747 mW, with the access counts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Speed grade at 133 MHz
   * - power-busy-133, power-idle-133, eclipse-133
     - 892097a
     - Power of the grade: busy 29.381 mW, idle 2.563 mW, rate bench
       29.538 mW at full rate and 15.185 mW at low rate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Speed grade at 133 MHz
   * - release-1.4
     - 4df86b9, clean clone, empty build
     - ``make signoff``: SIGNOFF PASS ifp (32), ifp_133 (33), ifp_eco (32),
       every own check passing; ``make views`` equal to the committed views;
       ``--release``: SIGNOFF PASS ifp (32, eight faults), ifp_133 (33,
       seven faults), ifp_eco (32)
     - 0.677 (ifp), 0.100 (ifp_133)
     - 0.000
     - 0.027, 0.084
     - \-
     - 0
     - 659,157 and 658,850 um2
     - Release 1.4
   * - square-1
     - 0689b02 with uncommitted changes
     - GDS; sign-off slack FAIL (shift hold, fast)
     - 0.804
     - 0.000
     - -0.016 (shift)
     - 1,023
     - 0
     - \-
     - Square derivative
   * - square-2
     - 0689b02 with uncommitted changes
     - global route, rejected
     - -1.713 (flow)
     - \-
     - 0.101 (flow)
     - 15,172
     - \-
     - \-
     - Square derivative
   * - square-3
     - 0689b02 with uncommitted changes
     - global route, rejected
     - 0.619 (flow)
     - \-
     - 0.069 (flow)
     - 1,793
     - \-
     - \-
     - Square derivative
   * - square-4
     - 8bd99f4
     - GDS; sign-off slack and clocks PASS; spare reach FAIL
     - 0.831
     - 0.000
     - 0.075
     - 1,225
     - 0
     - \-
     - Square derivative
   * - square-5
     - d5ccf1c
     - GDS; SIGNOFF PASS ifp_square (31); skew 0.668 ns and one model port over, pending
     - 0.697
     - 0.000
     - 0.017
     - 1,283
     - 0
     - 661,875 um2
     - Square derivative
   * - square-6
     - d5ccf1c with the chain pass bounded to 40 ps
     - GDS; clock check: skew 0.508 ns, duty 50.4 ps FAIL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Square derivative
   * - square-7
     - d5ccf1c with the chain pass bounded to 100 ps
     - GDS; clock check: skew 0.529 ns, duty 48.1 ps FAIL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - Square derivative
   * - square-8
     - 8e7ca1a with uncommitted changes (later SRAM clocks, sg13g2_buf_16
       at ``clk_ref``)
     - GDS; clock check: skew 0.523 ns, duty 43.0 ps (low) FAIL; models
       within 3.8 ps
     - 0.827 (flow)
     - \-
     - 0.098 (flow)
     - 1,168
     - 0 (router)
     - \-
     - Square derivative
   * - square-9
     - 8e7ca1a with uncommitted changes (later SRAM clocks alone)
     - GDS; clock check PASS: skew 0.537 ns, duty 30.7 ps
     - 0.814 (flow)
     - \-
     - 0.100 (flow)
     - 1,215
     - 0 (router)
     - \-
     - Square derivative
   * - square-10
     - 98e7138 (later SRAM clocks, sg13g2_buf_2 at ``clk_ref``)
     - GDS; SIGNOFF PASS ifp_square (31); every own check passing: skew
       0.532 ns, duty 33.4 ps, models within 7.3 ps
     - 0.548
     - 0.000
     - 0.046
     - 1,260
     - 0
     - 667,523 um2
     - Square derivative
   * - release-1.5
     - 77fb8fb, clean clone, empty build
     - ``make signoff`` (85 min 54 s): SIGNOFF PASS ifp (32), ifp_square (32),
       ifp_133 (33), ifp_eco (32), own checks passing but the derivative's
       skew and one model port; views equal to the committed views;
       ``--release``: SIGNOFF PASS ifp (32, eight faults), ifp_133 (33, seven
       faults), ifp_eco (32); ifp_square FAIL on two faults whose checks
       fail without them
     - 0.677 (ifp), 0.100 (ifp_133), 0.697 (ifp_square)
     - 0.000
     - 0.027, 0.084, 0.017
     - 5 (ifp), 1,283 (ifp_square)
     - 0
     - 659,157, 658,850 and 661,875 um2
     - Release 1.5
   * - release-1.5b
     - f454288, clean clone, empty build
     - ``make signoff`` (75 min 15 s): SIGNOFF PASS ifp (32), ifp_square (32),
       ifp_133 (33), ifp_eco (32), every own check passing; views equal to
       the committed views; ``--release``: SIGNOFF PASS ifp (32, eight
       faults), ifp_square (32, seven faults), ifp_133 (33, seven faults),
       ifp_eco (32)
     - 0.677 (ifp), 0.100 (ifp_133), 0.548 (ifp_square)
     - 0.000
     - 0.027, 0.084, 0.046
     - 5 (ifp), 1,260 (ifp_square)
     - 0
     - 659,157, 658,850 and 667,523 um2
     - Release 1.5
   * - revision-2-1
     - 9e6cfde's change script before its clock fix, uncommitted
     - metal revision 2 on the three mask sets; sign-off's logic and timing
       checks pass but ``clocks`` at ``ifp_133_eco`` (a new flop's clock
       0.538 ns from the port registers' mean)
     - 0.677, 0.100, 0.548
     - 0.000
     - 0.027, 0.084, 0.046
     - -
     - 0
     - as the start
     - Metal revision 2
   * - revision-2-2
     - 9e6cfde's change script before its nearest-sink fix, uncommitted
     - clocks, slack and electrical pass at the three ECO levels
     - 0.677, 0.100, 0.548
     - 0.000
     - 0.027, 0.084, 0.046
     - -
     - 0
     - as the start
     - Metal revision 2
   * - revision-2-3
     - 9e6cfde (change script), sign-off from 55b280f's tree
     - SIGNOFF PASS ifp_eco, ifp_133_eco and ifp_square_eco (32 each,
       ``--record``), every own check passing; ``6_final.def`` MD5
       ff02717f, 43352f2f and 4db34490
     - 0.677, 0.100, 0.549
     - 0.000
     - 0.027, 0.084, 0.047
     - -
     - 0
     - 659,160, 658,850 and 667,520 um2
     - Metal revision 2
   * - release-1.6
     - ef0a8a5, clean clone, empty build
     - ``make signoff SIGNOFF_FLAGS=--release`` (98 min 37 s): SIGNOFF PASS
       ifp (32), ifp_square (32), ifp_133 (33), ifp_eco (33),
       ifp_square_eco (33), ifp_133_eco (33), every planted fault caught
       and every own check passing; the 32 view files equal to the
       committed views; CI passed in 786 s
     - 0.677 (ifp, ifp_eco), 0.100 (ifp_133, ifp_133_eco), 0.548 and 0.549
       (ifp_square, ifp_square_eco)
     - 0.000
     - 0.027, 0.084, 0.046 and 0.047
     - 5 (ifp), 1,260 (ifp_square)
     - 0
     - as revision-2-3 and release-1.5b
     - Release 1.6
   * - revision-3-1
     - the core reset synchronizer alone, uncommitted
     - metal revision 3's first change on the three mask sets; development
       sign-off of ifp_eco passed the 28 checks it reached, ``rebuilt``
       failing without views; the unit bench refused it with ``rst_fab_n``
       (107 requests taken while the held request was being cleared)
     - 0.677 (ifp_eco)
     - 0.000
     - 0.027
     - -
     - 0
     - as the start
     - Metal revision 3
   * - revision-3-2
     - with the held request's clears off, uncommitted
     - development sign-off of ifp_eco and ifp_square_eco: 30 checks pass,
       ``rebuilt``, ``faults`` and ``record`` fail; an independent review
       found ifp_square's twiddle ``A_WEN`` 0.46 ns late through the core
       reset's clears
     - 0.677, 0.548
     - 0.000
     - 0.027, 0.047
     - -
     - 0
     - as the start
     - Metal revision 3
   * - revision-3-3
     - 5aa558c (change script and checks)
     - with the bridge's access registers' clears off; ``make reset-paths``
       passes at the three ECO levels on extraction parasitics;
       ``6_final.def`` MD5 718a3944, 54ab71f0 and b6b7c96c
     - -
     - -
     - -
     - -
     - 0
     - as the start
     - Metal revision 3
   * - release-1.7a
     - 741b9f4, clean clone, empty build
     - ``make signoff SIGNOFF_FLAGS=--release`` (101 min): SIGNOFF PASS
       ifp (32), ifp_square (32), ifp_133 (33), ifp_eco (33) and
       ifp_square_eco (33) with every own check passing; ifp_133_eco
       refused on ``electrical`` (slew 2.79 ns at seven clears held by a
       constant 774 um away); base layouts 1351abf1, f9ba1a8d and 6ae75171
     - 0.677, 0.548, 0.100
     - 0.000
     - 0.027, 0.046, 0.084
     - -
     - 0
     - as release-1.6
     - Metal revision 3
   * - revision-3-4
     - ecb779d (change script)
     - constants within 400 um and a 450 um box; largest constant net
       0.118 pF; ``make reset-paths`` passes at the three ECO levels;
       ``6_final.def`` MD5 65f34ea3, 40215917 and abe10bbc
     - -
     - -
     - -
     - -
     - 0
     - as the start
     - Metal revision 3
   * - release-1.7
     - f19f992, the clean clone of release-1.7a pulled forward
     - ``make signoff-level SIGNOFF_FLAGS=--release`` for the three ECO
       levels side by side (29 min): SIGNOFF PASS ifp_eco, ifp_133_eco and
       ifp_square_eco (33 each), every planted fault caught and every own
       check passing; ``6_final.def`` MD5 as revision-3-4; the base levels'
       views pass ``rebuilt`` at f19f992; CI passed in 479 s on a clean
       clone of 09d2d2d
     - 0.677, 0.100, 0.549
     - 0.000
     - 0.027, 0.084, 0.047
     - -
     - 0
     - as release-1.6
     - Release 1.7
