Mode timing in the flow
=======================

Until this run the layout flow timed and repaired one set of constraints,
mode ``full`` with ``scan_en`` left free. Modes ``low`` and ``shift`` were
first timed at sign-off. In the last full sign-off before this change
(run base, commit 3c4dd0c, SIGNOFF PASS, with the figures of final-4) hold
in ``shift`` at the fast corner passed by 4 ps, on a crossing whose two ends
share ``clk_scan`` in that mode, and the recovery path of the test-mode reset
bypass passed by 0.277 ns at the slow corner without any step having timed
it.

Change
------

The hooks after the clock tree and after global routing now source
``flow/mode_timing.tcl``. It reads the flow's constraints again as a mode of
their own and then adds ``full``, ``low`` and ``shift`` one after another,
each from its sign-off SDC with a scene at the slow and at the fast corner.
After each mode is added, hold is repaired with the flow's margin (0.1 ns),
while the modes added before stay timed, so that no pass undoes another.
A setup repair over all modes follows, and the new cells are legalized (and
routed again incrementally after global routing). The scan enable tree and
the test-mode reset bypass are timed against their own budgets in ``shift``
alone, so that mode's passes repair them.

Each mode is then judged at each corner in a session of its own
(``flow/mode_report.tcl``), with only that corner's libraries read, because
a session with both corners gives a generated clock a latency that mixes
them. The tables land in ``4_cts_modes.rpt`` and ``5_grt_modes.rpt``, the
repair counts in ``4_cts_mode_repair.rpt`` and ``5_grt_mode_repair.rpt``,
and ``make mode-timing`` times a saved run the same way (``MODE_RESULTS``
names its results folder).

Two traps shaped the script. The first mode that is set drops the stage's
constraints, which is why the flow's own SDC is read again as mode
``flow``. The port budgets come from ``at_mean_arrival``, which looks at
every scene of the session, so a mode must have its scenes before its SDC is
read. In a trial session that read all three SDCs before the scenes were
defined, ``shift`` showed a false hold miss of 0.59 ns at a frame input,
because its input delays had no reference pin.

Run modes-1 took commit 67ba58e from the placement of run base through
``make finish`` (``FLOW_CORES=2 FLOW_CPUS=10-11``). The flow's make
redid synthesis import, floorplan and placement first, and their results
(``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``) have the same SHA-1
as those of run base, so both runs start from the same placement. Commit
ca8bbe8, which only renames the logs of the judging sessions, followed the
run, and ``make finish`` on commit ae40c83 wrote a ``6_final.def`` with the
same SHA-1 and the same mode tables, so the figures below hold for it too.
Then
``signoff run signoff/ifp.toml --only slack -j 2 --out build/signoff/modes``
ran under ``taskset -c 10-11``. The figures before the change come from
``make mode-timing`` on the results of run base.

Repairs
-------

Cells added by each pass, from the two repair reports::

   hold pass full   worst hold of the modes so far  0.0965 ns,   20 cells added
   hold pass low    worst hold of the modes so far  0.1004 ns,    0 cells added
   hold pass shift  worst hold of the modes so far -0.0055 ns,  100 cells added
   setup pass       worst setup of all modes       0.5419 ns,    6 cells added

   hold pass full   worst hold of the modes so far  0.0879 ns,   50 cells added
   hold pass low    worst hold of the modes so far  0.1002 ns,    2 cells added
   hold pass shift  worst hold of the modes so far  0.0561 ns,   83 cells added
   setup pass       worst setup of all modes       0.6787 ns,    0 cells added

.. list-table::
   :header-rows: 1

   * - Pass
     - After the clock tree
     - After global routing
   * - Flow's own repair, hold buffers
     - 687
     - 134 (177 in run base)
   * - Mode ``full``
     - 20
     - 50
   * - Mode ``low``
     - 0
     - 2
   * - Mode ``shift``
     - 100
     - 83
   * - Setup over all modes
     - 6 (32 buffers inserted, 870 cells resized)
     - 0 (282 cells resized)

The mode passes added 255 hold buffers in all. The passes in ``full`` top
up ends between 0 and 0.1 ns that the flow's own repair had left. The
``shift`` pass after the tree found 98 ends under the margin. A query of the
ends under 0.1 ns in ``shift`` at the fast corner on the tree of run base
gives the same count, made of 60 crossings between ``clk_fab`` and
``clk_core`` registers (``u_twiddle.access_wdata``, the core synchronizers
and the FIFO pointer synchronizers), which share ``clk_scan`` in that mode,
and 38 outputs (``ahb_hrdata``, ``spc_tdata``, ``irq``) held against the
tester's 0 ns minimum output delay. The setup pass after the
tree found no miss but resized the design for every mode, so the flow's
repair after global routing inserted no setup buffers, where in run base it
inserted 588. The routed block ends with 39,470 standard cells
(615,728 um2, 52.5%) against 39,835 (617,448 um2) in run base, with no
router violation and two gcell edges over their adjusted capacity, both with
free tracks, as in run base.

Slack
-----

The flow's own figures, one corner a session, slack in ns (setup without
recovery, hold without removal)::

   5_grt, global_routing parasitics, one corner a session, slack in ns
   mode   corner     setup      hold  recovery   removal   failing
   full   slow     0.6809    0.1688    1.4674    0.6098       0/0
   full   fast     3.2031    0.1005    2.9737    0.2305       0/0
   low    slow     1.7606    0.1688    1.4674    0.6098       0/0
   low    fast     3.2031    0.1005    2.9737    0.2305       0/0
   shift  slow     4.8426    0.1687    1.7000    0.6098       0/0
   shift  fast     6.8474    0.1036    5.5197    0.2305       0/0

On run base the same report after global routing showed the reset bypass
and the ``shift`` crossing failing::

   u_ct1.u_read.rdata[57]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)    8.0840    8.1693   -0.0853 (VIOLATED)
   u_twiddle.access_wdata[20]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    0.8587    0.8570   -0.0016 (VIOLATED)

.. list-table:: Flow figures, slack in ns, run base then run modes-1
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, tree
     - Hold, tree
     - Setup, global route
     - Hold, global route
     - Recovery, global route
   * - full
     - slow
     - 0.727 / 0.727
     - 0.155 / 0.162
     - 0.660 / 0.681
     - 0.136 / 0.169
     - 0.784 / 1.467
   * - full
     - fast
     - 3.209 / 3.175
     - 0.101 / 0.102
     - 3.189 / 3.203
     - 0.098 / 0.101
     - 2.901 / 2.974
   * - low
     - slow
     - 1.776 / 1.705
     - 0.155 / 0.162
     - 1.710 / 1.761
     - 0.136 / 0.169
     - 1.241 / 1.467
   * - low
     - fast
     - 3.209 / 3.175
     - 0.101 / 0.102
     - 3.189 / 3.203
     - 0.098 / 0.101
     - 2.901 / 2.974
   * - shift
     - slow
     - 3.872 / 4.700
     - 0.064 / 0.162
     - 4.034 / 4.843
     - 0.037 / 0.169
     - -0.085 / 1.700
   * - shift
     - fast
     - 6.454 / 6.753
     - -0.006 / 0.101
     - 6.544 / 6.847
     - -0.002 / 0.104
     - 4.877 / 5.520

Sign-off on the routed layouts, from the slack group of run base and of
``build/signoff/modes`` (``PASS slack 63 of 63 items passed``)::

   recovery/shift/slow_1p08V_125C: 1.9102 ns (at least 0), rst_ref_n to u_ct1.u_read.rdata[57]$_DFF_PP0_/RESET_B
   hold/shift/fast_1p32V_m40C: 0.028119 ns (at least 0), u_twiddle.access_wdata[3]$_DFF_PP0_/Q to u_tw.u_macro/A_DIN[3]
   setup/full/slow_1p08V_125C: 0.69518 ns (at least 0), u_pos.u_macro/B_DOUT[31] to u_pos.g_read_b.u_read.rdata[31]$_DFF_PP0_/D

.. list-table:: Sign-off, slack in ns, run base then run modes-1
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Recovery
   * - full
     - slow
     - 0.722 / 0.695
     - 0.142 / 0.185
     - 1.169 / 1.504
   * - full
     - fast
     - 3.162 / 3.185
     - 0.017 / 0.028
     - 2.920 / 3.017
   * - low
     - slow
     - 1.548 / 1.594
     - 0.142 / 0.185
     - 1.234 / 1.504
   * - low
     - fast
     - 3.162 / 3.185
     - 0.017 / 0.028
     - 2.920 / 3.017
   * - shift
     - slow
     - 4.149 / 4.808
     - 0.067 / 0.185
     - 0.277 / 1.910
   * - shift
     - fast
     - 6.679 / 6.893
     - 0.004 / 0.028
     - 5.229 / 5.750

Every mode now keeps at least 28 ps of hold at the fast corner, and the
reset bypass 1.9 ns of recovery. Setup in ``full`` at the slow corner lost
27 ps, on an SRAM read path that is now the worst one. The flow's figures after global routing are close to sign-off's for the
worst setup path in ``full`` (0.681 against 0.695 ns) but read 167 ps better
than sign-off on the AHB read path from ``ahb_haddr[2]``, which binds in
``low`` (1.761 against 1.594 ns; run base showed the same gap of 162 ps).
At the fast corner the flow reads hold 72 ps better than sign-off does on
the TW write data, so the 0.1 ns margin is what keeps that path positive.

Not checked
-----------

Only the slack group of the sign-off ran on this layout. Electrical limits,
clocks (skew and duty-cycle distortion), antennas, DRC, LVS, IR drop,
power, equivalence and the gate-level benches were not rerun. The mode
passes after global routing run after the flow's antenna repair, so their
buffers were only seen by the antenna check of detailed routing (0 net and
0 pin violations). The repair session still holds both corners, so a
generated clock can be repaired against a mixed latency there. Mode
``low``, whose ``clk_core`` comes through the divider, needed 2 buffers. In
a trial session on the tree of run base with both corners and all modes
loaded, the worst hold of every mode and corner matched the one-corner
sessions to the two decimals printed, and the worst setup or recovery of
``low`` at the slow corner read 1.22 ns against 1.204 ns. Which endpoints
the mixing moves was not traced. The clock tree step now
takes 80 s and 9.7 GB (13 s and 1.3 GB before), and global routing 71 s
(11 s before). The hooks' own slack reports (``4_cts_slack.rpt``,
``5_grt_slack.rpt``) now give the worst of all modes in the two-corner
session.

The report script was seen to fail on bad inputs: ``make mode-timing`` on a
results folder without ``4_cts.odb`` stopped with ``ORD-0007``, and the
script on an empty SDC stopped with ``mode timing: no setup paths in full at
slow``.
