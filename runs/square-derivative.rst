Square derivative
=================

The derivative ``ifp_square`` is the 120 MHz block from the same
synthesized netlist in a square die of ``ifp``'s area, 1874.88 x 1874.88 um.
Its outline departs from the requirements' 1.5:1 by design, and every other
limit is ``ifp``'s. The plan's section *The square derivative* gives the
arrangement and its budgets. This record gives the layouts that were tried,
what binds on the one that was kept (run square-5, layout commit d5ccf1c,
``6_final.def`` MD5 8226be1e), and what is open.

.. image:: square-derivative.png
   :width: 480

The picture reads as the plan has it: the corner pairs, the north pair
100 um below the edge with the AHB pins spread along it, and one column of
TW (facing north), the two FFT rows and POS between the pairs.

Layouts tried
-------------

Every run is the whole flow from the synthesized netlist of ``ifp``
(``make finish LEVEL=ifp_square``). Overflow is the global route's total,
WNS and hold are the flow's at global route (mode ``full``, slow and fast
corner), and the last column gives what decided the run.

.. list-table::
   :header-rows: 1
   :widths: 10 30 9 8 8 35

   * - Run
     - Change
     - Overflow
     - WNS (ns)
     - Hold (ns)
     - Outcome
   * - square-1
     - the plan as reviewed: TW facing south, 140 um above the south pair
     - 1,023
     - +0.826
     - +0.100
     - 860 overflows in the gap between FFT2 and FFT3; sign-off setup
       +0.804 ns, shift hold -0.016 ns (fast); ``irq``'s port buffer 236 um
       from a spare module
   * - square-2
     - port pins in the spare cover; FFT logic and nonlinearity unit kept
       in the FFT channel
     - 15,172
     - -1.713
     - +0.101
     - rejected; the clock unit's root also broke the fanout limit (17
       registers) and now takes as many buffers as it needs
   * - square-3
     - FFT banks 160 um apart instead of 80 um
     - 1,793
     - +0.619
     - +0.069
     - rejected, the gap still crowded and the sides too
   * - square-4
     - TW facing north, 110 um above the south pair and below the FFT block
       (commit 8bd99f4)
     - 1,225
     - +0.792
     - +0.101
     - sign-off slack met (+0.831, +0.075 ns), clock limits met (skew
       0.513 ns, duty 33.6 ps); TW's read registers 235 um from a spare
       module
   * - square-5
     - no spare module on a placement region (commit d5ccf1c)
     - 1,283
     - +0.820
     - +0.101
     - kept: ``SIGNOFF PASS ifp_square``; skew 0.668 ns against 0.6 ns
   * - square-6
     - the duty-cycle chain pass may add at most 40 ps to its sinks
     - \-
     - \-
     - \-
     - skew 0.508 ns, duty 42.7 and 50.4 ps against 35 ps; not kept
   * - square-7
     - the same, at most 100 ps
     - \-
     - \-
     - \-
     - skew 0.529 ns, duty 40.4 and 48.1 ps; not kept

Runs square-4 and square-5 were repeated on seven threads in the build
folder and gave the same ``6_final.def`` as on eight.

Congestion
----------

We read the global route's congestion report by region on every run. The
north edge, the opening between CT0 and CAL0 and the band between their read
strips and POS carry no overflow on any run, so moving the north pair down
left the register bus room. The channels between the corner pairs and the
column carry a few. What crowds is the 80 um gap between FFT2 and FFT3:
global placement puts the butterfly in the wide rows east of TW, where
``ifp`` has no such room (there it lies east of the FFT block), and its
wires to the banks' pin edges climb through the gap. On square-5, 1,172 of
the 1,283 overflows lie there. The detailed router cleared the overflow on
every run with no violation, and the decks pass. We kept TW facing north
(square-4 and square-5), whose sign-off met hold where square-1's missed by
16 ps in mode shift, but it did not move the butterfly.

The FFT loop's nets (the four banks, TW and the FFT's own registers) have
445 mm of routed wire on square-5 against 426 mm at ``ifp``, and the whole
global route is 3.87 m against 3.58 m (``scripts/bank_wires.py`` and the
global route's log). The loop's worst setup path is still its logic depth:
``u_fft.u_butterfly.w_im[5]`` to ``prod_ii[32]``, +0.697 ns, against
+0.677 ns at ``ifp``.

Sign-off of square-5
--------------------

``signoff run signoff/ifp_square.toml --record`` at d5ccf1c, with the views
of this layout committed::

   figures: ... cell_area_um2=6.6187e+05 wire_length_um=3.0767e+06 power_mw=23.864
     period_ns=8.333 setup_slack_ns=0.6972 hold_slack_ns=0.016952 ... die_aspect_ratio=1
   SIGNOFF PASS ifp_square: 31 passed; not applicable: frozen, levels, record

.. list-table:: Slack of square-5 at sign-off, ns
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - full
     - +0.697
     - +3.136
     - +0.279
     - +0.017
   * - low
     - +1.582
     - +3.136
     - +0.279
     - +0.017
   * - shift
     - +0.771 (recovery)
     - +5.349
     - +0.279
     - +0.017

The worst hold, +0.017 ns, is a scan path between two read registers of
CT0. The worst-path record of the derivative gives the three worst setup
and hold paths of each mode and corner.

SRAM input hold. The flow keeps 0.1 ns more hold at every SRAM input than
elsewhere, as at the 133 MHz grade. Side by side:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow after global route (worst pin)
     - Sign-off, fast corner (worst pin)
   * - ``ifp`` (release 1.4)
     - 0.101 ns (``u_ct0`` ``A_ADDR[7]``)
     - 0.027 ns (``u_ct1`` ``A_DIN``)
   * - ``ifp_square`` (square-5)
     - 0.207 ns (``u_fft0`` ``B_MEN``)
     - 0.075 ns (``u_cal1`` ``A_DIN[5]``)

Own checks of square-5 (``make own-checks LEVEL=ifp_square``):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - State
   * - Floorplan, scan and spares
     - utilization 52.8%, 8 chains of 585 to 587 flops, 43 modules,
       farthest cell 196 um, farthest control register 149 um
     - pass
   * - Port buffers
     - 86 of 86 within 80 um, farthest 66.9 um
     - pass
   * - Scan shift
     - 8 chains bit-exact
     - pass
   * - Rate switches, routed netlist
     - shortest pulse 4.137 ns slow, 4.143 ns fast
     - pass
   * - Insertion delay, full / low, slow
     - 2.550 / 3.037 ns (latest sink)
     - pass
   * - Skew with the SRAM clock pins
     - 0.668 ns slow, 0.332 ns fast
     - miss, pending
   * - Duty-cycle distortion
     - 27.3 / 31.0 ps slow, 22.1 / 20.6 ps fast
     - pass
   * - Idle ratio
     - 13.19%
     - pass
   * - Views: LEF, repeat
     - pass
     - pass
   * - Views: timing models
     - within 10 ps but ``scan_out[5]`` in mode low, slow (11.9 ps)
     - miss, pending

Clock tree
----------

The insertion delay came out close to the plan's estimate on square-4
(2.262 and 2.743 ns against 2.16 and 2.64 ns) and later on square-5
(2.550 and 3.037 ns). The late sinks of square-5 are the butterfly's
registers: the duty-cycle stage missed its target with the gate heads
(44.3 and 54.2 ps on the estimates), and its chain pass then sized
``clkbuf_5_7__f__00637_`` and ``clkbuf_3_3_0__00637_`` from inv_8 to
inv_2 above 24 and 64 of them. That met the duty-cycle limit and put those
registers 0.3 ns late, so the skew is 0.668 ns. Bounding the delay that the
pass may add (square-6 and square-7) met the skew and missed the duty
cycle, so square-5 is kept and the skew is listed as pending. Next we would
give the chain pass the skew as a second cost, or balance the butterfly's
branch after it.

Not run or not met
------------------

The skew and the one timing-model port above are open. The global-route
overflow in the FFT gap stands after three attempts. No metal-only change
was made on the derivative.
