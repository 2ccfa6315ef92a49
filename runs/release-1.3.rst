Release 1.3
===========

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
--------------------------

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
-----------------------------------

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
---------------------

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
-------------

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

Worst paths
-----------

The three worst setup and hold paths of every mode at the slow and fast
corners are in the generated record *Worst paths of release 1.3*, from the
sign-off output of trial-7. The worst of each:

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
     - 0.699
     - macro access (96%)
   * - full, slow, hold
     - ``u_ingest.cal_wdata_q[47]``
     - ``u_cal0.u_macro`` (A_DIN)
     - 0.218
     - macro hold time (46%)
   * - full and low, fast, setup
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[24]``
     - 3.211
     - logic depth (62%)
   * - full, low and shift, fast, hold
     - ``u_ingest.ct_wdata_q[6]``
     - ``u_ct0.u_macro`` (A_DIN)
     - 0.048
     - macro hold time (47%)
   * - low, slow, setup
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[24]``
     - 1.710
     - logic depth (62%)
   * - shift, slow and fast, setup
     - ``rst_ref_n``
     - ``u_resets.u_core_to_fab.stage1``
     - 5.345, 7.058
     - maximum delay of the reset pin; the path is not in the report

The worst setup path of the block is the POS read: the macro gives its data
6.95 ns after its clock, and its clock pin arrives 0.20 ns after that of the
read register::

   Startpoint: u_pos.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_pos.g_read_b.u_read.rdata[10]$_DFF_PP0_
                       0.1079    0.0009    2.0599 ^ u_pos.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
        1    9.8541    0.0792    6.9508    9.0107 ^ u_pos.u_macro/B_DOUT[10] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                 -0.2500    9.9404   clock uncertainty
                                 -0.3224    9.7105   library setup time
                                            0.6994   slack (MET)

We would try to clock the POS macro 0.2 ns earlier than its read registers,
by a delay buffer on the registers' leaf, which gains what the tree now
loses. The worst hold path is an SRAM data pin: the corner-turn write
register reaches ``A_DIN`` of CT0 through one buffer, and the macro's hold
time is half of the check. We would give the SRAM data pins a hold margin of
their own in the flow's repair instead of the global 0.1 ns, since the flow
reads 0.1 ns where sign-off reads 0.048 ns. The AHB read mux is the deepest
logic and has 1.7 ns to spare at low rate.
