Release 1.3
===========

Release 1.3 is commit a879456. It carries the power recovery, the
duty-cycle stage, the port buffer steps and, since 44735ee, the sizing of the
ungated ``clk_fab`` tree by its edges, which brought the idle power ratio
under its limit. Its layout is that of trial-10, rebuilt by run closure-6;
its views and sign-off record come from closure-6, and nothing is pending.
The first candidate, 2f0ecbc (the layout of trial-7), is recorded below
under *The first candidate*: it missed the idle ratio (15.12%).

The runs of this section were made in one clone of the repository with the
locked limits beside it, on eight threads pinned to CPUs 0 to 7 and seven
pinned to CPUs 8 to 14. ``make signoff`` started there from an empty
``build/`` at 44735ee; the commits after it (a6cbb02, a879456) change no
layout source, so the views name 44735ee, and the release runs used the
same ``build/`` at a879456. They were not repeated from a second, empty
checkout.

The base: ``make signoff`` (closure-6)
--------------------------------------

``make signoff`` rebuilt the layout (``6_final.def`` MD5 1351abf1…). Its
sign-off run had the views of trial-7 committed, so it failed the rebuilt
check as expected; the views were then committed from this layout
(a879456), and every other check passed (excerpt)::

   FAIL  rebuilt      0 of 5 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  bench        16 of 16 items passed, 154 s
   PASS  slack        63 of 63 items passed, 391 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  ir           2 of 2 items passed, 1131 s
   PASS  lvs          13 of 13 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 2782 s
   PASS  faults       5 of 5 items passed, 78 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL ifp (not signed off): 31 passed; failed: rebuilt; not applicable: frozen, levels

Its figures: ``power_mw`` 22.457, setup +0.677 ns (full, slow), hold
+0.027 ns (fast), cell area 659,157 um2, 33,264 cells after synthesis,
static IR drop 0.037%. Its record check, the last check of the run, passed
against the sign-off record that runs of ``signoff run --only ... --record``
on the same layout, for ifp and for metal revision 1, had renewed in the
meantime (committed in a879456).

The own checks ran on the same build, on CPUs 8 to 14, while the sign-off
run went on, and gave::

   FOUR-STATE PASS: RTL and netlist without delays, seeds 1 2 3
   RATE-SWITCH PASS: clock unit output only, cell delays of both corners, no wires or clock tree
   [slow] shortest pulse 4.1400 ns (high) at u_clocks.u_combine.u_cell/Y, 262260.667 ns
   [fast] shortest pulse 4.1470 ns (low) at u_ct1.u_read.read_taken$_DFF_PP0_/CLK, 17375.309 ns
   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   UNIT-BENCHES PASS
   PLANTED-MUTANTS PASS
   PROOF PASS: commit_at_header changes no output of ingest or the buffer sets
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   pass spares: farthest standard cell _38266_ is 192 um from a module, limit 200
   port buffers: 86 output ports, 86 driven by a buffer within 80 um, farthest 59.7 um (spc_tdata[15])
   clock: full slow: 3935 sinks (15 SRAM pins), ... skew 0.398 ns, duty distortion 28.2 ps
   clock: low slow: 3935 sinks (15 SRAM pins), ... skew 0.398 ns, duty distortion 20.4 ps
   POWER-RATIO PASS: idle at 13.95% of full load, limit 15%
   liberty check: full slow, full fast, low slow, low fast PASS, tolerance 10 ps
   lef check: PASS
   check-repeat: the LEF and the four timing models came out the same twice

Every own check passed, each with its negative run (``make -k
own-checks``, exit 0). The timing models agree with the flat block within
8.3 ps on the functional ports (``ahb_haddr[5]`` hold, slow corner) and
8.9 ps on the scan outputs (``scan_out[0]`` setup, mode ``low``, slow
corner). At the fast corner the duty-cycle distortion is 18.9 ps (full) and
17.5 ps (low), and the skew 0.199 ns. ``make signoff`` itself was stopped
once its own checks had started a second time, since they had already run.

The base: ``signoff run --release``
-----------------------------------

At a879456, with the views and the record of closure-6 committed,
``signoff run signoff/ifp.toml --release`` on eight threads pinned to CPUs
0 to 7 gave, in 37 minutes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  bench        16 of 16 items passed, 110 s
   PASS  slack        63 of 63 items passed, 379 s
   PASS  power        4 of 4 items passed, 842 s
   PASS  lvs          13 of 13 items passed, 1314 s
   PASS  drc          3 of 3 items passed, 1344 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       8 of 8 items passed, 537 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels

Every one of the eight planted faults was caught, among them
``open_unit_gates`` with its renewed patch, which ``make power-ratio`` now
judges against a passing clean copy. The release bars allow nothing open,
and none is. **Release 1.3 is signed off** at the base and at metal
revision 1.

The metal-only change
---------------------

``make build/revision_1/synth/ifp.v`` and ``make eco``, on seven threads
pinned to CPUs 8 to 14, made metal revision 1 on the closure-6 base in
metal only::

   eco: _56635_/B1 from _28156_ to _29135_
   eco: revision bit 0 is 1: 1 loads moved
   eco: rerouted _28156_
   eco: rerouted _29135_
   eco check: 2 nets with new connections: _28156_ _29135_
   eco check: PASS, only metal and via layers changed
   eco-check: the moved cell was refused, as it must be

A sign-off run of revision 1 with ``--only`` and ``--record`` renewed its
rows of the record. At a879456, ``signoff run signoff/ifp_eco.toml
--release`` then gave, in 26 minutes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  frozen       4 of 4 items passed, 512 s
   PASS  slack        63 of 63 items passed, 512 s
   PASS  power        4 of 4 items passed, 1015 s
   PASS  rtl          7 of 7 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 1447 s
   PASS  lvs          13 of 13 items passed, 1497 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 31 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

The frozen check found no change to the base layers, pins, pin order or
outline; ``power_mw`` is 22.457, setup +0.677 ns and hold +0.027 ns, as on
the base. Metal revision 1 on the release 1.3 base is signed off.

The rehearsal
-------------

``make rehearsal`` with the change script of bd50247 ran on the closure-6
base at a879456, on six threads pinned to CPUs 8 to 13 at low priority
beside the release runs (run rehearsal-4). It found the same AND term and
module as on trial-7 and borrowed the same nets, routed 20 nets again and
gave, in 52 minutes::

   eco: AND of drop_count[14:0] found on _28341_
   eco: module spare_42, 139 um from the irq register
   eco: RESET_B from _29856_ on net9530, 21 um from the spare flop
   eco: CLK from u_clocks.u_tmux_fab.u_cell on clknet_leaf_9__00681_, 19 um from the spare flop
   PASS  equiv        6 of 6 items passed, 481 s
   PASS  frozen       4 of 4 items passed, 868 s
   PASS  slack        63 of 63 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 3027 s
   PASS  faults       1 of 1 items passed, 29 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

The rehearsal on spare cells is signed off on the release 1.3 base. On the first candidate's base (trial-7) the same script gave ``SIGNOFF PASS
ifp_eco: 32 passed`` in run rehearsal-3; the section *The first candidate*
gives the two runs that stopped before it.

Worst paths
-----------

The three worst setup and hold paths of every mode at the slow and fast
corners are in the generated record *Worst paths of release 1.3*, from the
sign-off output of closure-6. The worst of each:

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 9 15

   * - Mode, corner, check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Dominated by
   * - full, slow, setup
     - ``u_pos.u_macro`` (B_DOUT)
     - ``u_pos.g_read_b.u_read.rdata[10]``
     - 0.677
     - macro access (96%)
   * - full, low and shift, slow, hold
     - ``u_ingest.cal_wdata_q[48]``
     - ``u_cal0.u_macro`` (A_DIN)
     - 0.134
     - macro hold time (48%)
   * - full and low, fast, setup
     - ``ahb_haddr[2]``
     - ``u_ahb.ahb_hrdata[19]``
     - 3.156
     - logic depth (66%)
   * - full, low and shift, fast, hold
     - ``u_ingest.ct_wdata_q[21]``
     - ``u_ct1.u_macro`` (A_DIN)
     - 0.027
     - macro hold time (49%)
   * - low, slow, setup
     - ``ahb_haddr[2]``
     - ``u_ahb.ahb_hrdata[19]``
     - 1.587
     - logic depth (66%)
   * - shift, slow and fast, setup
     - ``rst_ref_n``
     - ``u_resets.u_core_to_fab.stage1``
     - 4.751, 6.794
     - maximum delay of the reset pin; the path is not in the report

The worst setup path of the block is still the POS read: the macro gives its
data 6.95 ns after its clock, and its clock pin arrives 0.23 ns after that
of the read register::

   Startpoint: u_pos.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_pos.g_read_b.u_read.rdata[10]$_DFF_PP0_
                       0.1112    0.0013    2.0795 ^ u_pos.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
        1    9.4580    0.0755    6.9502    9.0298 ^ u_pos.u_macro/B_DOUT[10] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                -0.2500    9.9364   clock uncertainty
                                -0.3214    9.7072   library setup time
                                           0.6771   slack (MET)

We would try to clock the POS macro 0.2 ns earlier than its read registers,
by a delay buffer on the registers' leaf, which gains what the tree now
loses. The worst hold path is an SRAM data pin: the corner-turn write
register reaches ``A_DIN[21]`` of CT1 through two inverters, and the
macro's hold time is half of the check; it fell from +0.047 ns on trial-7
to +0.027 ns, with the hold repair's cells placed differently. We would give
the SRAM data pins a hold margin of their own in the flow's repair instead
of the global 0.1 ns, since the flow reads 0.1 ns where sign-off reads
0.027 ns. The AHB read mux is the deepest logic and has 1.6 ns to spare at
low rate.

The first candidate (2f0ecbc, trial-7)
--------------------------------------

Release 1.3 is commit 2f0ecbc. It carries the power recovery, the
duty-cycle stage and the port buffer steps, and its layout is that of
trial-7 (the flow's sources of f4fd783, restored as b2d882f, with the views
and the sign-off record renewed from trial-7 in 2f0ecbc). One item is
pending: the idle power ratio, 15.12% against 15% (``signoff/pending``).
Because of it, the release bars of ``signoff run signoff/ifp.toml
--release`` cannot pass, and release 1.3 is not signed off as a whole.

Two clean clones of 2f0ecbc, each with an empty ``build/`` and the locked
limits beside it, ran the release. Clone A ran the base on eight threads
pinned to CPUs 0 to 7, clone B rebuilt the base on eight threads pinned to
CPUs 7 to 14, then made metal revision 1 and the rehearsal.

The base: ``make signoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Clone A's ``make signoff`` rebuilt the layout as the same file as trial-7
(``6_final.def`` MD5 72f49832…) and its sign-off run gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  faults       5 of 5 items passed, 47 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels

Its figures are those of trial-7: ``power_mw`` 22.736, setup +0.699 ns
(full, slow), hold +0.047 ns (fast). The own checks gave::

   FOUR-STATE PASS: RTL and netlist without delays, seeds 1 2 3
   RATE-SWITCH PASS: clock unit output only, cell delays of both corners, no wires or clock tree
   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   [slow] shortest pulse 4.1390 ns (low) at spare_31_flop_0/CLK
   [fast] shortest pulse 4.1470 ns (low) at u_ct1.u_read.read_taken$_DFF_PP0_/CLK
   UNIT-BENCHES PASS
   PLANTED-MUTANTS PASS
   PROOF PASS: commit_at_header changes no output of ingest or the buffer sets
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   pass spares: farthest standard cell _38266_ is 192 um from a module, limit 200
   port buffers: PASS (86 of 86 within 80 um, farthest 59.7 um)
   clock: full slow: ... skew 0.373 ns, duty distortion 26.1 ps
   clock: low slow: ... skew 0.373 ns, duty distortion 18.4 ps
   POWER-RATIO FAIL: idle at 15.12% of full load, above 15%
   liberty check: full slow, full fast, low slow, low fast PASS, tolerance 10 ps
   lef check: PASS
   check-repeat: the LEF and the four timing models came out the same twice

Every own check passed, each with its negative run, except the idle power
ratio, which is pending, so the target ended with exit 2. ``make views``
then passed.

The base: ``signoff run --release``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ifp.toml --release`` in clone A gave ``SIGNOFF FAIL
ifp (not signed off): 31 passed; failed: faults``. DRC, LVS, the record and
the rebuilt views passed; seven of the eight planted faults were caught.
The eighth, ``open_unit_gates``, did not apply: its patch still held the
unit enables of release 1.2 (``patch exited with 1``). The patch was renewed
after the run and applies to the 1.3 RTL, but the release run was not made
again, and the fault would not be judged as long as the idle ratio fails on
a clean copy. The base of release 1.3 is therefore not signed off with
``--release``.

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

In clone B the base layout came out the same file as trial-7 and clone A
(``6_final.def`` MD5 72f49832…). ``make build/revision_1/synth/ifp.v`` and
``make eco`` then made metal revision 1 in metal only::

   eco: _56635_/B1 from _28156_ to _29135_
   eco: revision bit 0 is 1: 1 loads moved
   eco: rerouted _28156_
   eco: rerouted _29135_
   eco check: 2 nets with new connections: _28156_ _29135_
   eco check: PASS, only metal and via layers changed
   eco-check: the moved cell was refused, as it must be

``signoff run signoff/ifp_eco.toml --release`` gave, in 29 minutes::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  frozen       4 of 4 items passed, 882 s
   PASS  slack        63 of 63 items passed, 1140 s
   PASS  power        4 of 4 items passed, 1202 s
   PASS  rtl          7 of 7 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  lvs          13 of 13 items passed, 1681 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 39 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

The frozen check found no change to the base layers, pins, pin order or
outline, and the power goal of 28.3 mW holds for revision 1 too. Metal
revision 1 on the 1.3 base is signed off.

The rehearsal
~~~~~~~~~~~~~

``make rehearsal`` did not reach its sign-off on the 1.3 base in the first
two runs. The first run stopped because synthesis now leaves the AND of
``DROP_COUNT[14:0]`` in true polarity (``_28341_``), which the change
script did not take; e4461ae builds the term with the module's MUX2 then.
The second run, in clone B at e4461ae, found the AND and module
``spare_42`` (139 um from ``irq``) and stopped again: the ``CLK`` nets of
all three register file registers that the script could borrow a clock
leaf from hold 8 loads.

bd50247 lets the script trace the ``irq`` register's clock and reset nets
to their roots, through the tree's buffers and inverters, and take the net
nearest to the spare flop that comes from the same root in the same
polarity and holds fewer than 8 loads. Run rehearsal-3, ``make rehearsal``
with that script on the trial-7 layout (rebuilt as the same
``6_final.def``, MD5 72f49832…), six threads on CPUs 8 to 13, took
``clknet_leaf_9`` of ``clk_fab`` (19 um from the spare flop) and ``net9530``
of the fabric reset (21 um), reconnected the module's cells, routed 20 nets
again and gave::

   eco: AND of drop_count[14:0] found on _28341_
   eco: module spare_42, 139 um from the irq register
   eco: RESET_B from _29856_ on net9530, 21 um from the spare flop
   eco: CLK from u_clocks.u_tmux_fab.u_cell on clknet_leaf_9__00681_, 19 um from the spare flop
   PASS  frozen       4 of 4 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  faults       1 of 1 items passed, 25 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

Its setup slack is +0.699 ns (full, slow) and its hold slack +0.047 ns
(fast), as on the base. The rehearsal on the 1.3 base is signed off. It was
run in the working tree, not in a clean clone.

From the README
---------------

Release 1.4 superseded release 1.3 and carries its 120 MHz layout
unchanged.
