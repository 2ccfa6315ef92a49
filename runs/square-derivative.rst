Square derivative
=================

The derivative ``ifp_square`` is the 120 MHz block from the same
synthesized netlist in a square die of ``ifp``'s area, 1874.88 x 1874.88 um.
Its outline departs from the requirements' 1.5:1 by design, and every other
limit is ``ifp``'s. The plan's section *The square derivative* gives the
arrangement and its budgets. This record gives the layouts that were tried,
what binds on the one that was kept (run square-10, layout commit 98e7138,
``6_final.def`` MD5 6ae75171), and what is open. Run square-5 (layout
commit d5ccf1c, MD5 8226be1e) was the layout of release 1.5's first
record, with two of the derivative's own checks missed; its figures stay
below for comparison.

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
     - ``SIGNOFF PASS ifp_square``; skew 0.668 ns against 0.6 ns, and the
       mode-low model 11.9 ps from the flat block at ``scan_out[5]``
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
   * - square-8
     - the chain pass as at square-5; then an extra sg13g2_buf_4 ahead of
       each SRAM clock pin more than 0.5 ns before the latest sink (five
       pins); a sg13g2_buf_16 at the ``clk_ref`` pin
     - 1,168
     - +0.827
     - +0.098
     - skew 0.523 ns, duty 32.6 ps full and 43.0 ps low (slow); model
       within 3.8 ps at the scan outputs; not kept
   * - square-9
     - the later SRAM clocks alone
     - 1,215
     - +0.814
     - +0.100
     - skew 0.537 ns, duty 28.2 and 30.7 ps; model not checked; not kept
   * - square-10
     - the later SRAM clocks and a sg13g2_buf_2 at the ``clk_ref`` pin
       (commit 98e7138)
     - 1,260
     - +0.758
     - +0.100
     - kept: ``SIGNOFF PASS ifp_square``; skew 0.532 ns, duty 26.2 and
       33.4 ps, model within 7.3 ps

Runs square-4, square-5 and square-10 were repeated on seven threads in the
build folder and gave the same ``6_final.def`` as on eight. Runs square-8
to square-10 changed only the clock tree. Their clock figures come from
``make check-clock`` on each layout, and square-8's and square-10's model
figures from ``make views`` and ``make check-liberty``, with the parasitics
of a sign-off extraction run (``signoff run --only parasitics``); only
square-10 had the whole sign-off run. Square-9's model was not checked,
since it changes nothing at the ``clk_ref`` pin.

Congestion
----------

We read the global route's congestion report by region on runs square-1 to
square-7. The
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
16 ps in mode shift, but it did not move the butterfly. On square-8 to
square-10, which changed only the clock tree, we read the totals and the
layers, not the regions: square-10 has 1,260 overflows, 1,176 of them on
Metal2.

The FFT loop's nets (the four banks, TW and the FFT's own registers) have
445 mm of routed wire on square-5 and 443 mm on square-10 against 426 mm at
``ifp``, and the whole global route is 3.87 m against 3.58 m
(``scripts/bank_wires.py --macro u_fft0. --macro u_fft1. --macro u_fft2.
--macro u_fft3. --macro u_tw. --macro u_fft.`` on each routed DEF, and the
global route's log). The loop's worst setup path is still its logic depth:
``u_fft.u_butterfly.w_re[2]`` to ``prod_rr[30]``, +0.548 ns on square-10
(+0.697 ns on square-5, from ``w_im[5]``), against +0.677 ns at ``ifp``.

Sign-off of square-10
---------------------

``signoff run signoff/ifp_square.toml --record`` at 09b2feb (layout commit
98e7138), with the views of this layout committed::

   figures: ... cell_area_um2=6.6752e+05 wire_length_um=3.091e+06 power_mw=23.911
     period_ns=8.333 setup_slack_ns=0.54852 hold_slack_ns=0.046549 ... die_aspect_ratio=1
   SIGNOFF PASS ifp_square: 31 passed; not applicable: frozen, levels, record

.. list-table:: Slack of square-10 at sign-off, ns (square-5 in brackets)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - full
     - +0.548 (+0.697)
     - +3.054 (+3.136)
     - +0.285 (+0.279)
     - +0.047 (+0.017)
   * - low
     - +1.359 (+1.582)
     - +3.054 (+3.136)
     - +0.285 (+0.279)
     - +0.047 (+0.017)
   * - shift
     - +1.701, recovery (+0.771)
     - +5.681, recovery (+5.349)
     - +0.285 (+0.279)
     - +0.046 (+0.017)

The worst hold, +0.046 ns, is a scan path between two read registers of
CT0, as on square-5. The worst-path record of the derivative gives the three
worst setup and hold paths of each mode and corner.

SRAM input hold. The flow keeps 0.1 ns more hold at every SRAM input than
elsewhere, as at the 133 MHz grade. Side by side (``make sram-hold``):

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
   * - ``ifp_square`` (square-10)
     - 0.224 ns (``u_fft0`` ``B_MEN``)
     - 0.098 ns (``u_ct1`` ``A_DIN[49]``)

On square-10 the clocks of CT0, CT1, CAL0, CAL1 and TW come 0.135 ns later
than on the tree alone, which takes that much off their read paths (CT1's,
the tightest, had 1.110 ns at sign-off on square-5) and puts it on the hold
at their inputs, which the repairs after global routing then took.

Own checks of square-10 (``make own-checks LEVEL=ifp_square``, the layout
checks run beside the sign-off run, and ``make power-ratio`` after it):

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
     - shortest pulse 4.138 ns slow, 4.145 ns fast
     - pass
   * - Insertion delay, full / low, slow
     - 2.700 / 3.182 ns (latest sink)
     - pass
   * - Skew with the SRAM clock pins
     - 0.532 ns slow, 0.249 ns fast
     - pass
   * - Duty-cycle distortion
     - 26.2 / 33.4 ps slow, 20.5 / 19.3 ps fast
     - pass
   * - Idle ratio
     - 13.24%
     - pass
   * - Views: LEF, repeat
     - pass
     - pass
   * - Views: timing models
     - within 7.3 ps (``scan_out[5]``, mode low, slow)
     - pass

Clock tree
----------

The insertion delay came out close to the plan's estimate on square-4
(2.262 and 2.743 ns against 2.16 and 2.64 ns). On square-5 the late sinks
were the butterfly's registers: the duty-cycle stage missed its target with
the gate heads (44.3 and 54.2 ps on the estimates), and its chain pass then
sized ``clkbuf_5_7__f__00637_`` and ``clkbuf_3_3_0__00637_`` from inv_8 to
inv_2 above 24 and 64 of them. That met the duty-cycle limit and put those
registers 0.3 ns late (2.550 ns), so the skew was 0.668 ns. Bounding the
delay that the pass may add (square-6 and square-7) met the skew and missed
the duty cycle.

The early end of that skew is the SRAM clock pins. Each hangs on its own
gate and one sg13g2_buf_2 high in the tree: on square-5 the five earliest
sinks of 3,934 were the clock pins of CT1 (1.882 ns), CAL0, TW, CT0 and CAL1
(2.011 ns), and the earliest register came at 2.05 ns. Square-8 to
square-10 leave the chain pass as it was and then give every SRAM pin that
arrives more than 0.5 ns (the flow's late arrivals on placement estimates)
before the latest sink a later clock: the pin's own buffer one size smaller
where that is enough, else one buffer more between its gate and that
buffer, at the largest size that reaches the window
(``retard_macro_clocks`` in ``flow/macro_skew.tcl``). On each of the three
runs five pins took a sg13g2_buf_4, 0.135 ns later, and the skew fell to
0.523 to 0.537 ns. The window of 0.5 ns was set from the estimate on
square-5's tree, whose figure with late arrivals read 0.61 ns where the
clock check read 0.664 ns on the same estimates and 0.668 ns routed.

Timing models
-------------

On square-5 the mode-low model gave the scan outputs 7 to 12 ps less setup
slack than the flat block, and the other ports at most 5 ps. The scan
outputs are the only outputs that ``clk_core`` launches, so their arcs start
at ``clk_ref`` and run through the divider. The model's arc at the slew of
the chip's driver was 15 ps longer than the flat block's: the model takes a
ramp at the pin and adds the slew of the pin's net on top (the divider's
clock pin read 0.105 ns for a 0.0966 ns ramp), where the flat block times
the chip's driver on that net (0.091 ns for 0.090 ns). The pin's net had
five cells on it, 43.5 fF. With one buffer at the pin, the net is a stub and
the two agree: square-8's buffer gave the scan outputs within 3.8 ps, and
square-10's within 7.3 ps.

The buffer's rising and falling delays differ, which moves the duty cycle
of mode full (clocked through the ``clk_ref`` gate) and not of mode low
(the divider acts on rising edges only). On square-8's tree the duty-cycle
stage's measure put mode low this far from mode full, by the size at the
pin: sg13g2_buf_16 21.1 ps, sg13g2_buf_8 22.3 ps, sg13g2_buf_4 -12.1 ps,
sg13g2_buf_2 10.1 ps, against 9.8 ps without a buffer on square-5. The
stage centres both modes only as far as they lie apart, and with the
sg13g2_buf_16 mode low missed its limit (43.0 ps), so square-10 takes the
sg13g2_buf_2. It adds 0.15 ns of insertion to every sink (2.700 and
3.182 ns against 3.0 and 3.6 ns).

Not run or not met
------------------

Every target of the derivative is met on square-10. The figure nearest its
limit is the duty-cycle distortion in mode low at the slow corner, 33.4 ps
against 35 ps. The global-route overflow in the FFT gap stands after three
attempts (1,260 on square-10), and the detailed router clears it. No
metal-only change was made on the derivative.
