Duty-cycle distortion of clk_core
=================================

The routed block of commit 3c4dd0c misses the 40 ps distortion budget of
clk_core at the slow corner (64.5 ps in mode full, 45.5 ps in mode low). We
traced where the distortion comes from and tried three fixes on the clock
tree. None of them met the budget in both modes without a new hold miss in
mode shift. The fourth attempt, resizes after the tree chosen by timing
them on the routed layout first, is kept in the flow (``flow/duty.tcl``,
section *Resizes after the tree* below).

Distortion is the fall-edge arrival less the rise-edge arrival at a sink,
each edge taken midway between early and late, as ``make check-clock``
measures it. A negative value is a shortened high phase.

Trace of the baseline
---------------------

``make clock-trace`` (``flow/clock_trace.tcl``, commit b356caa) follows every
clk_core sink back to the clk_ref pin and gives each cell's rise-edge and
fall-edge delay, its slews and its load. On the baseline with the sign-off
parasitics it gives, by class of sink:

.. list-table::
   :header-rows: 1

   * - Class
     - Sinks
     - full, slow (ps)
     - low, slow (ps)
     - full, fast (ps)
     - low, fast (ps)
   * - Ungated
     - 48
     - 11.3 to 22.2
     - 30.3 to 41.1
     - 10.0 to 15.5
     - 20.3 to 25.8
   * - One gate
     - 3374
     - -37.4 to 8.2
     - -18.5 to 27.2
     - -14.6 to 4.0
     - -4.2 to 14.3
   * - Two gates in series
     - 336
     - -64.5 to -42.2
     - -45.5 to -23.2
     - -28.6 to -20.6
     - -18.3 to -10.3
   * - SRAM port
     - 15
     - -14.6 to -2.2
     - 4.3 to 16.8
     - -2.7 to 3.2
     - 7.7 to 13.6

The stages behave as follows at the slow corner:

- Every sg13g2_slgcp_1 shortens the high phase by 21 to 41 ps, because its
  output rises slower than it falls. The kit's tables give 23 ps at no load
  and a fast input edge, growing by about 0.65 ps per fF of load, and less
  with a slower input edge (8 ps at 330 ps and no load). The gates that drive
  an inv_8 (21 fF) lose 33 to 41 ps, those that drive a buf_8 lose 25 to 32.
  The slow rising edge at the gate output also slows the rise of the next
  cell, which loses another 4 to 12 ps.
- Tree buffers and inverters at the leaf slews (40 to 150 ps) move the edge
  by -5 to +9 ps each. A buffer at light load lengthens the high phase by 5
  to 8 ps, an inverter pair leaves it within a few ps.
- The root is strongly positive. The mux's output NAND2_2 falls slower than
  it rises under the first tree cell (+42.7 ps), and that slow falling edge
  makes the root buf_16 add another +22.9 ps.
- The clock unit differs between the modes. Timing repair after the tree
  turns the clk_ref side inverter of the combining gate (RTL inv_1) into
  inv_8, so the clk_ref source gate (lgcp_1) loses 43.5 ps against 28.1 ps
  for the clk_half gate, whose inverter stays inv_1. At the tree root the
  low mode is 19 ps above mode full (-8.7 ps against 10.2 ps). The divider
  register and the clk_half buffer add 2 ps.

The two-gate class is the write side of the spectrum FIFO alone: 328 word
registers behind ``u_stream_out.u_fifo.g_word[i].u_gate`` and 8 write
pointer registers behind ``u_wr_pointer_gate``, all below
``u_cg_stream_out``. Its upper gate and the inverter after it cost 39 ps on
the worst path. Merging the two enables into one gate at the word would be
an RTL change in ``ifp_async_fifo.sv``, ``ifp_stream_out.sv`` and the top
level where ``u_cg_stream_out`` clocks the FIFO. We estimate from the trace,
without running it, that those sinks would move to about -25 ps, which
leaves the baseline at 37.4 ps in mode full (one-gate class) and 41.1 ps in
mode low (ungated class). Merging alone would therefore still miss mode low
by about 1 ps.

Attempts
--------

Each run rebuilt the flow from synthesis with the change in a hook and was
judged first at the clock tree with placement estimates. The two best were
routed to the end and measured with the sign-off parasitics
(``signoff run signoff/ifp.toml --only parasitics,slack,clocks -j 2``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Parasitics
     - full, slow (ps)
     - low, slow (ps)
     - Skew (ns)
   * - control
     - none, the baseline rebuilt
     - estimates
     - 54.4
     - 51.8
     - 0.337
   * - duty-a
     - a buf_8 beside every clk_core gate, placed before the tree
     - estimates
     - 40.9
     - 46.4
     - 0.436
   * - duty-b
     - clock slew aim 50 ps (``set_max_transition -clock_path``)
     - estimates
     - 91.4
     - 86.5
     - 0.465
   * - duty-c-both
     - after the tree, inverters below the gates made buffers, buffers above
       them made inverters in pairs
     - estimates
     - 34.1
     - 52.9
     - 0.562
   * - duty-c-below
     - every inverter below a gate made a buffer
     - estimates
     - 34.7
     - 53.6
     - 0.440
   * - duty-c-pair
     - the first inverter below each gate and its loads made buffers
     - estimates
     - 34.7
     - 53.5
     - 0.402
   * - duty-e
     - combining gate kept at its RTL sizes
     - estimates
     - 51.0
     - 60.0
     - 0.325
   * - duty-f3
     - duty-e and duty-c-pair together
     - estimates
     - 39.9
     - 31.0
     - 0.395
   * - duty-f4, duty-f5
     - duty-f3 with a buf_8 or buf_16 at the tree root
     - estimates
     - 41.4, 46.7
     - 50.2, 53.3
     - 0.407, 0.491
   * - duty-g8, duty-g84
     - duty-c-below with both combining inverters inv_8, or inv_8 and inv_4
     - estimates
     - 54.0, 54.1
     - 44.9, 56.0
     - 0.420
   * - baseline
     - none
     - sign-off
     - 64.5
     - 45.5
     - 0.359
   * - duty-c-below
     - as above
     - sign-off
     - 33.5
     - 47.3
     - 0.498
   * - duty-f3
     - as above
     - sign-off
     - 48.3
     - 38.5
     - 0.516
   * - duty-c-pair
     - as above
     - sign-off
     - 35.8
     - 44.7
     - 0.439

The gate buffer (duty-a) makes the gates even by 5 to 10 ps, but the tree
that is built behind it changes, and the SRAM ports lose 25 ps. A tighter
slew aim (duty-b) is worse, because the sharper edges make every gate lose
up to 42 ps while the tree stages, now near neutral, no longer make up for
it. Inverters above the gates (duty-c-both) found only 10 buffers to turn
and cost skew. Buffers below the gates move the two-gate class up by 27 ps
and the one-gate class by 13 to 19 ps. Turning every inverter overshoots on
the long buffer chains that balance a branch (up to 47 ps on
``u_stream_out.u_fifo.u_rd_pointer_sync``), so the first pair alone is
better. Keeping the combining gate at its RTL sizes (duty-e) turns the mode
offset around (full 10 ps above low). Every change before the tree makes the
tree builder build a different tree, which moves single classes by 10 to
20 ps, and this limits how finely the clock unit and the root can be tuned.

With the sign-off parasitics, duty-c-below and duty-c-pair meet the budget in
mode full and miss it in mode low, where the ungated class and the FIFO
pointer synchronizers set the figure. duty-f3 does the opposite. Insertion
delay stays within the limits in every run (at most 2.403 ns in full and
2.806 ns in low at the slow corner), and skew within 0.6 ns.

The buffers below the gates make the clk_core sinks later, and in mode shift
this breaks hold on paths from the AHB registers into clk_core registers,
which the flow does not repair because it times mode full only::

   fail hold/shift/slow_1p08V_125C: -0.10248 ns (at least 0), u_ahb.tw_req_wdata[20]$_DFF_PP0_/Q to u_twiddle.access_wdata[20]$_DFF_PP0_/D; 19 of 14416 endpoints miss   (duty-c-below)
   fail hold/shift/fast_1p32V_m40C: -0.019572 ns (at least 0), u_ahb.tw_req_wdata[20]$_DFF_PP0_/Q to u_twiddle.access_wdata[20]$_DFF_PP0_/D; 10 of 14416 endpoints miss   (duty-c-pair)

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ns)
     - baseline
     - duty-c-below
     - duty-c-pair
   * - Setup, full, slow
     - 0.722
     - 0.711
     - see below
   * - Hold, full, fast
     - 0.017
     - 0.054
     - see below
   * - Hold, shift, fast
     - 0.004
     - -0.071
     - -0.020

For duty-c-pair the sign-off run printed the worst setup slack 0.772 ns and
the worst hold slack -0.020 ns over all modes. Its figures by mode were not
read out.

What was not run
----------------

The idle power ratio (``make power-ratio``) was not run for any candidate,
since no candidate is kept. Fast-corner figures by class exist for the
baseline only. The merged-gate figures above are an estimate from the trace,
not a run. Neither candidate was taken through the other sign-off checks
(DRC, LVS, equivalence and the rest).

Resizes after the tree
----------------------

The first three attempts changed the tree before it was built, or turned
whole classes of cells. The fourth started from the routed six-tap layout of
run closure-1 (commit 29c3f56, 61.2 ps in mode full and 60.3 ps in mode low
at slow). Each candidate was applied to that layout with ``replace_cell`` in
a copy of the clock check's session, after its sign-off parasitics had been
read, and the check's own measure was taken again (runs duty-w). Wires stay
as routed in these figures, and only the pin capacitances change.

At the slow corner in mode full, the classes of sinks spread as follows:
the 336 sinks below two gates (the spectrum FIFO words) from -61.2 to
-44.6 ps, the 3,498 sinks below one gate from -25.8 to +9.3 ps, the 48
sinks without a gate from +33.4 to +42.5 ps, and the 15 SRAM clock pins from
-4.1 to +16.5 ps. Mode low reads every class 18 ps higher. The whole range
is 104 ps in each mode, so no shift of the root alone can bring it within
plus or minus 40 ps.

.. list-table:: Single changes on the closure-1 layout, slow corner (ps)
   :header-rows: 1

   * - Change
     - Two gates
     - No gate
     - Rest
   * - none (mode full)
     - -61.2 to -44.6
     - +33.4 to +42.5
     - -25.8 to +16.5
   * - inv_8 below the stream output gate made inv_4
     - -43.3 to -26.7
     - unchanged
     - -25.8 to +16.9
   * - the same made inv_2
     - -20.9 to -3.4
     - unchanged
     - -25.8 to +39.1
   * - the two inverters after it made inv_16
     - -56.4 to -39.8
     - unchanged
     - unchanged
   * - inverters at the FIFO leaves made inv_4
     - -75.3 to -38.1
     - unchanged
     - unchanged
   * - leaves of the ungated sinks made buf_4
     - unchanged
     - +3.9 to +15.1
     - unchanged
   * - the same made buf_2, buf_1
     - unchanged
     - +27.2 to +39.1, +14.1 to +37.0
     - unchanged

The clk_half side inverter of the combining gate, an inv_1, moved mode low
alone: the worst sink went from 60.3 ps to 52.4 ps with an inv_2, 43.3 ps
with an inv_4 and 71.0 ps (at the FIFO words) with an inv_8, with mode full
unchanged. The inverter below the stream output gate loads that gate with
23 fF as an inv_8. As an inv_4 it loads it less, and the gate's slow rising
edge, which shortens the high phase, loses 18 ps less.

Three changes together (inv_4 below the stream output gate with inv_16
after it, buf_4 ungated leaves, inv_4 on the clk_half side) gave 35.6 ps in
mode full and 34.7 ps in mode low on the closure-1 layout. Skew stayed at 0.416 ns. The mean
insertion delay rose by 2 ps in mode full and by 23 ps in mode low, where the
larger clk_half side inverter comes later.

These rules are written in ``flow/duty.tcl`` from the tree's structure, not
from cell names: the inverter below a gate that has gates below it and the
inverters it drives, every buf_8 or buf_16 that drives only sinks without a
gate, and the combining inverters. The hook runs after the tree's repairs
(``flow/post_cts.tcl``), then legalizes. It stops the flow if it finds no
nested gate or no ungated leaf.

Run duty-d applied them to the placement of run pb-1 (commit 8efd07f) on six
threads, with the clk_ref side inverter left at the inv_8 that repair had
given it. With the sign-off parasitics (``--only parasitics``),
``make check-clock`` gave::

   clock: full slow: ... skew 0.438 ns, duty distortion 38.7 ps
   clock: full fast: ... skew 0.207 ns, duty distortion 16.2 ps
   clock: low slow: ... skew 0.438 ns, duty distortion 34.8 ps
   clock: low fast: ... skew 0.206 ns, duty distortion 14.6 ps

The FIFO words set the figure in both modes (-38.7 to -27.3 ps in full,
-34.8 to -23.4 ps in low), with the one-gate class up to +23.1 and +26.9 ps.
On that layout, making the clk_ref side inverter an inv_4 as well moved mode
full by +10 ps (worst 33.3 ps) and left mode low as it was. The flow
therefore gives both sides of the combining gate an inv_4 and keeps them from
repair. That rule was timed only as a change on the duty-d layout before
the closure run.

Release 1.3: a stage that measures each layout
----------------------------------------------

The rules above were chosen by timing changes on the closure-1 and duty-d
layouts, and the figure moved by 5 ps between releases 1.1 and 1.2 (39.8 ps
in mode low on closure-4, 0.2 ps under the budget). Release 1.3 replaces
them with two changes at the cause.

First, no sink sits behind two gates. The spectrum FIFO's word and write
pointer gates used to hang below ``u_cg_stream_out``, and their 336 sinks
were the worst of closure-4 (-31.2 ps in mode full, -39.8 ps in mode low,
from ``make check-clock`` of release 1.2 clone A, classed by gate with the
routed netlist). They now take the free ``clk_core`` (commit 8510fa7).

Second, the stage of ``flow/duty.tcl`` measures and corrects every layout
after the tree (plan, section *Clock trees*). It times all 3,935 sinks of a
snapshot in both modes at the slow corner on placement estimates, sets the
centre midway between the modes, and sizes the root cell, each gate's head
cells and the leaf drivers that stay more than 12 ps from the centre. The
estimate reads 5.9 ps above the sign-off parasitics on average (0.5 to
9.9 ps over the sinks of the release 1.2 layout, both read on its routed
DEF, slope 0.96), which the stage allows for.

Each run below is a full layout, measured by ``make check-clock`` with the
parasitics of ``signoff run signoff/ifp.toml --only parasitics``. The
stage's own figures are on the estimates less 5.9 ps.

.. list-table:: Duty-cycle distortion at the slow corner (ps), limit 35
   :header-rows: 1

   * - Run
     - Layout
     - Stage before (full / low)
     - Stage after (full / low)
     - Sign-off parasitics (full / low)
     - Skew (ns)
   * - trial-2
     - commit 9c2362c
     - 41.3 / 50.9
     - 20.3 / 23.5
     - 30.2 / 21.9
     - 0.386
   * - trial-3
     - commit 9c2362c, placement density 0.62 instead of 0.60
     - 44.7 / 55.4
     - 18.6 / 24.0
     - 23.7 / 24.9
     - 0.380
   * - trial-4
     - commit 42c49ef
     - 28.9 / 36.3
     - 19.9 / 29.8
     - 21.1 / 26.6
     - 0.372
   * - trial-5
     - commit 0b1a113
     - 28.9 / 36.3
     - 19.9 / 29.8
     - 20.7 / 27.4
     - 0.376
   * - trial-6
     - commit 60f2caa
     - 28.9 / 36.3
     - 19.9 / 29.8
     - 21.4 / 26.3
     - 0.368
   * - trial-7 (first 1.3 candidate)
     - commit f4fd783, ungated leaves at size 4
     - 54.0 / 63.9
     - 19.3 / 22.9
     - 26.1 / 18.4
     - 0.373
   * - trial-9
     - commit 8992008, ungated clk_core leaves down to size 2
     - 45.5 / 55.5
     - 19.8 / 22.6
     - 27.0 / 19.2
     - 0.376
   * - trial-10 (release 1.3, run closure-6)
     - commit 44735ee, the ungated clk_fab tree sized by its edges
     - 54.0 / 63.9
     - 19.3 / 22.9
     - 28.2 / 20.4
     - 0.398
   * - duty-12
     - release 1.2 (e217cf1) with the stage of 9c2362c in place of the
       rules
     - 56.0 / 64.8
     - 42.0 / 35.6
     - 40.6 / not run
     - 0.613

The stage met the limit on every layout of the 1.3 design, among them
trial-3, whose placement it was not chosen on, and trial-7, trial-9 and
trial-10, whose ungated leaves (and on trial-10 the whole ungated
``clk_fab`` tree, which no ``clk_core`` sink hangs on) a later step made
smaller before the stage ran. The
fast corner read 13 to 19 ps. Trial-8, which also made the cells above
those leaves smaller, came out of the stage at 120.6 ps on the estimates
(before 138.3 ps) because the root's edges had slowed, and was stopped:
the stage sizes heads and leaves, and cannot undo a slow trunk. On the release 1.2 design alone (duty-12) it did not: the FIFO words
behind two gates stayed at -21 ps on the estimates while the root, moved up
for them, lifted the SRAM clock pins (gate straight into the macro, no cell
to size) to +48 ps, and the skew rose to 0.613 ns. The two changes are
needed together. The stage's centre bias of 5.9 ps was read on one layout,
and the sign-off figure of mode full came out 10 ps above the stage's
figure on trial-2 and 1 ps above it on trial-4, so the check on the routed
layout stays the judge.
