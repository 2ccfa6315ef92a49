Speed grade at 133 MHz
======================

The grade ``ifp_133`` runs ``clk_ref`` at 7.5 ns on the RTL, netlist and
floorplan of the 120 MHz level, with the same outline, pins and pin order.
This record gives the measurement of the release 1.3 layout under the
grade's constraints, the margins of the ten SRAM reads, the two layouts of
the grade, and what binds on the one that was kept. The plan's section *The
133 MHz speed grade* gives the derived figures and how each class closes.

Measurement on the release 1.3 layout
-------------------------------------

Run grade-measure-2 is ``signoff run signoff/ifp_133.toml -D variant=base
--only timing --out build/signoff/grade_measure`` at commit 892097a, on the
release 1.3 layout (``6_final.def`` MD5 1351abf1, rebuilt in run
signoff-14a), before any change for the grade. It gives the same figures as
the first such run of the previous commits (grade-measure-1)::

   FAIL  slack        62 of 63 items passed, 92 s
         fail setup/full/slow_1p08V_125C: -0.13091 ns (at least 0), u_pos.u_macro/B_DOUT[10]
         to u_pos.g_read_b.u_read.rdata[10]$_DFF_PP0_/D; 30 of 10042 endpoints miss, by 3.485 ns in all
   figures: period_ns=7.5 setup_slack_ns=-0.13091 hold_slack_ns=0.027384 ... max_delays_ns=7.5

.. list-table:: Slack of the release 1.3 layout at 7.5 ns (run grade-measure-2), ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - full
     - slow
     - -0.131
     - -3.485
     - 30
     - +0.134
   * - full
     - fast
     - +3.092
     - 0
     - 0
     - +0.027
   * - low
     - slow
     - +1.586
     - 0
     - 0
     - +0.134
   * - low
     - fast
     - +3.092
     - 0
     - 0
     - +0.027
   * - shift
     - slow
     - +0.778
     - 0
     - 0
     - +0.134
   * - shift
     - fast
     - +4.553
     - 0
     - 0
     - +0.027

By class, 28 of the 30 failing endpoints are the read registers of the POS
macro, a 512-word read (-0.119 to -0.131 ns), and two are
``u_spectral.product_b[41]`` and ``[39]``, logic depth (-0.007 and
-0.006 ns). No macro input (address, data, enable), crossing into
``clk_core`` or path of the clock unit misses. The crossings and
``rst_ref_n``, now bounded by 7.5 ns, keep +0.778 ns at least (``rst_ref_n``
in mode shift).

Read margins
~~~~~~~~~~~~

``scripts/macro_margins.tcl`` times the block in the timer (OpenSTA) with
the sign-off extraction of the slow corner and the mode's constraints, and
reports each macro clock pin's worst read path (launched at the pin) and the
worst setup and hold paths into its inputs, with the clock paths expanded,
first with the constraints' derates and then with them set to 1.
``scripts/macro_margins.py`` reads the reports. The budget is 7.5 ns less
the 0.225 ns of uncertainty, the setup, the access and the data path from
the macro's output to the read register, all derated as sign-off applies
them. The margin before skew is the slack that the read would have with its
two clock pins at the same arrival without derates. The script rebuilds
every slack from the figures of its row and stops on a difference over 1 ps.
It was seen to refuse a report with one access altered by 10 ps and one
with a setup altered by 10 ps. Its slacks equal sign-off's (POS -0.1309 ns,
against -0.13091 ns in grade-measure-2).

Run grade-margins-1 is the script on the release 1.3 netlist and the
sign-off extraction of run signoff-14a, with ``IFP_CLK_REF_PERIOD=7.5`` and
``constraints/ifp_full.sdc``, at commit 5f3e741.

.. list-table:: Read margins at 7.5 ns on the release 1.3 layout, mode full, slow corner (run grade-margins-1); ns
   :header-rows: 1

   * - Macro (read port)
     - Access
     - After the macro
     - Setup
     - Budget
     - CRPR
     - Slack
     - Margin before skew
   * - ``u_pos`` B
     - 6.950
     - 0.000
     - 0.321
     - 0.003
     - 0.092
     - -0.131
     - -0.101
   * - ``u_ct0`` A
     - 6.845
     - 0.227
     - 0.355
     - -0.152
     - 0.144
     - 0.112
     - -0.202
   * - ``u_ct1`` A
     - 6.821
     - 0.001
     - 0.328
     - 0.126
     - 0.124
     - 0.371
     - 0.071
   * - ``u_cal0`` A
     - 6.806
     - 0.154
     - 0.336
     - -0.021
     - 0.134
     - 0.061
     - -0.078
   * - ``u_cal1`` A
     - 6.810
     - 0.000
     - 0.327
     - 0.137
     - 0.138
     - 0.051
     - 0.084
   * - ``u_fft0`` A
     - 5.587
     - 0.497
     - 0.487
     - 0.703
     - 0.103
     - 0.600
     - 0.607
   * - ``u_fft1`` A
     - 5.590
     - 0.613
     - 0.510
     - 0.561
     - 0.105
     - 0.547
     - 0.467
   * - ``u_fft2`` A
     - 5.584
     - 0.654
     - 0.517
     - 0.520
     - 0.092
     - 0.455
     - 0.416
   * - ``u_fft3`` A
     - 5.585
     - 0.524
     - 0.488
     - 0.678
     - 0.105
     - 0.682
     - 0.584
   * - ``u_tw`` A
     - 5.460
     - 0.220
     - 0.366
     - 1.228
     - 0.092
     - 1.222
     - 1.124

POS is the only read that misses, and its margin before skew is -0.101 ns.
CT0 and CAL0 have negative margins too, because a repair buffer after the
macro takes 0.227 and 0.154 ns, but the tree clocks their read registers
0.31 and 0.14 ns after the macro without derates, and they close.

.. list-table:: Clock arrivals at each macro clock pin and its registers on the release 1.3 layout at 7.5 ns, mode full, slow corner (run grade-margins-1); ns. Derated as sign-off reports them (macro pin late as it launches a read, early as it captures a write; read register early; write register late), and without derates
   :header-rows: 1

   * - Macro (port)
     - Pin (read, late)
     - Read register (early)
     - Pin (write, early)
     - Write register (late)
     - Pin, no derate
     - Read register, no derate
     - Pin (write), no derate
     - Write register, no derate
   * - ``u_pos`` A
     - -
     - -
     - 1.889
     - 2.094
     - -
     - -
     - 1.988
     - 1.994
   * - ``u_pos`` B
     - 2.079
     - 1.853
     - 1.876
     - 2.171
     - 1.980
     - 1.951
     - 1.975
     - 2.067
   * - ``u_ct0`` A
     - 1.869
     - 1.989
     - 1.686
     - 2.031
     - 1.780
     - 2.093
     - 1.774
     - 1.935
   * - ``u_ct1`` A
     - 1.824
     - 1.946
     - 1.645
     - 2.031
     - 1.737
     - 2.037
     - 1.732
     - 1.935
   * - ``u_cal0`` A
     - 1.931
     - 1.879
     - 1.742
     - 2.149
     - 1.839
     - 1.978
     - 1.833
     - 2.046
   * - ``u_cal1`` A
     - 2.025
     - 1.801
     - 1.827
     - 2.031
     - 1.929
     - 1.896
     - 1.923
     - 1.935
   * - ``u_fft0`` A
     - 2.100
     - 1.893
     - 1.895
     - 2.054
     - 2.000
     - 1.993
     - 1.995
     - 1.956
   * - ``u_fft0`` B
     - -
     - -
     - 1.903
     - 2.168
     - -
     - -
     - 2.003
     - 2.065
   * - ``u_fft1`` A
     - 2.048
     - 1.929
     - 1.848
     - 2.054
     - 1.951
     - 2.030
     - 1.945
     - 1.956
   * - ``u_fft1`` B
     - -
     - -
     - 1.845
     - 2.161
     - -
     - -
     - 1.942
     - 2.058
   * - ``u_fft2`` A
     - 2.047
     - 1.889
     - 1.847
     - 2.157
     - 1.949
     - 1.988
     - 1.944
     - 2.055
   * - ``u_fft2`` B
     - -
     - -
     - 1.905
     - 2.178
     - -
     - -
     - 2.006
     - 2.074
   * - ``u_fft3`` A
     - 2.031
     - 1.931
     - 1.832
     - 2.054
     - 1.934
     - 2.033
     - 1.929
     - 2.055
   * - ``u_fft3`` B
     - -
     - -
     - 1.829
     - 2.172
     - -
     - -
     - 1.926
     - 2.069
   * - ``u_tw`` A
     - 2.016
     - 1.917
     - 1.819
     - 2.003
     - 1.920
     - 2.018
     - 1.915
     - 1.907

Write registers here are the ones that launch the worst setup path into the
port's inputs. Most of the 0.23 ns by which the POS clock pin trails its
read register is derate: without derates the two arrive 0.029 ns apart.

The layouts of the grade
------------------------

Each layout is the flow variant ``grade_133`` from the synthesized netlist
and the floorplan of the base, with the grade's constraints, the move of
the POS read port's clock gate ahead of its leaf buffer after the tree, and
a hold uncertainty of 0.15 ns at the SRAM clock pins in the flow's own
constraints.

.. list-table:: Attempts on the grade's layout
   :header-rows: 1

   * - Run and commit
     - Change
     - Result
   * - signoff-14a, 1270370 (``make signoff`` from an empty build)
     - First grade layout
     - Timing met (setup +0.109 ns at a POS read, hold +0.077 ns), every
       sign-off check but the views and the record passed. ``make
       check-clock`` failed: duty-cycle distortion 51.8 ps in mode full and
       43.1 ps in mode low at the slow corner, over 35 ps. ``make
       check-port-buffers`` failed: the buffer of ``spc_tdata[28]`` 144.3 um
       from its pin.
   * - grade-try-2, the changes of 4bee5ae (committed after the run)
     - Delay chains sized in the duty-cycle stage; port buffers returned to
       their pins after the tree
     - All met: distortion 31.4 and 22.7 ps, port buffers within 74.1 um,
       setup +0.100 ns, hold +0.084 ns

The distortion of signoff-14a came from the grade's own tree. The worst sink
(``u_fft0.g_read_a.u_read.read_taken``, one of 49 ungated registers) hung
below four buf_8 cells in a row, each driving one cell of about 10 fF, which
lengthened the high phase by 3 to 9 ps apiece::

   r  clkbuf_7_0_0__00690_   sg13g2_buf_8  142.1 145.1  +3.0 ps  9.2 fF
   r  clkbuf_8_2_0__00690_   sg13g2_buf_8   97.7 105.7  +8.0 ps 11.7 fF
   r  clkbuf_9_0_0__00690_   sg13g2_buf_8   96.0 104.8  +8.9 ps 10.2 fF
   r  clkbuf_10_0__f__00690_ sg13g2_buf_8   95.2 104.0  +8.9 ps  9.8 fF

and in mode low the worst sink (``u_stream_in.u_fifo.rd_count[1]``, -35.8 ps)
sat behind a buf_4 that fed its unit gate alone (-27.8 ps at 5.4 fF). The
duty-cycle stage sized only the gate heads and the leaf drivers, and its
estimate stayed at 45.8 and 40.2 ps against its target of 28 ps. The stage
now sizes, where that target is still missed, the cells above every sink
more than 20 ps off the centre, through unit gates, each for the sinks below
it (64 at most). On grade-try-2 it changed 13 cells and the estimate fell to
24.7 ps in both modes. The 120 MHz layout meets the target before this pass,
so the pass does not run there, and the base rebuilt with it as the same
``6_final.def`` (MD5 1351abf1).

The port buffer of ``spc_tdata[28]`` was placed at its pin and then carried
130 um by the legalization after the tree. The flow now returns every kept
port buffer more than 70 um from its pin after the tree's last
legalization, which moved that one buffer on grade-try-2 and none on the
base.

Flow and sign-off side by side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: grade-try-2, mode full, ns
   :header-rows: 1

   * - Figure
     - Flow after the tree
     - Flow after global routing
     - Sign-off
   * - Setup WNS, slow
     - +0.072
     - +0.084
     - +0.100
   * - Hold WNS, fast
     - +0.089
     - +0.100
     - +0.088
   * - POS ``B_CLK`` ahead of its read registers, no derate
     - 0.184 (0.044 before the move)
     - 
     - 0.209 (grade-margins-2)
   * - Hold at the SRAM inputs, fast
     - 
     - +0.221 (``u_ct1`` ``A_DIN[13]``)
     - +0.089 (``u_ct1`` ``A_DIN[51]``)

The flow's figures at the SRAM inputs come from ``make sram-hold GRADE=133``
on the saved global-route stage, timed with the mode's own constraints and
global-route parasitics; the flow's repair worked with 0.15 ns of
uncertainty there. On the base, the same target reads +0.101 ns
(``u_ct0`` ``A_ADDR[7]``) in the flow against +0.027 ns at sign-off
(``u_ct1`` ``A_DIN[21]``). At the grade the flow reads 0.13 ns more than
sign-off, so the 0.1 ns margin of its own kept sign-off positive, with
+0.089 ns.

Reads on the grade's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run grade-margins-2 is the margin script on the grade's routed netlist and
the sign-off extraction of run grade-try-2, at commit 5f3e741.

.. list-table:: Read margins on the grade's routed layout, mode full, slow corner (run grade-margins-2); ns
   :header-rows: 1

   * - Macro (read port)
     - Access
     - After the macro
     - Setup
     - CRPR
     - Macro pin, no derate
     - Read register, no derate
     - Slack
     - Margin before skew
   * - ``u_pos`` B
     - 6.952
     - 0.000
     - 0.323
     - 0.097
     - 1.815
     - 2.024
     - 0.113
     - -0.095
   * - ``u_ct0`` A
     - 6.805
     - 0.153
     - 0.334
     - 0.135
     - 1.695
     - 2.058
     - 0.291
     - -0.071
   * - ``u_ct1`` A
     - 6.811
     - 0.001
     - 0.326
     - 0.138
     - 1.758
     - 2.118
     - 0.442
     - 0.082
   * - ``u_cal0`` A
     - 6.834
     - 0.125
     - 0.319
     - 0.132
     - 1.686
     - 1.973
     - 0.233
     - -0.053
   * - ``u_cal1`` A
     - 6.802
     - 0.000
     - 0.327
     - 0.150
     - 1.735
     - 1.954
     - 0.329
     - 0.111
   * - ``u_fft0`` A
     - 5.586
     - 0.385
     - 0.439
     - 0.097
     - 1.940
     - 1.940
     - 0.768
     - 0.768
   * - ``u_fft1`` A
     - 5.592
     - 0.550
     - 0.492
     - 0.107
     - 2.005
     - 2.071
     - 0.610
     - 0.545
   * - ``u_fft2`` A
     - 5.587
     - 0.373
     - 0.433
     - 0.097
     - 2.027
     - 1.929
     - 0.684
     - 0.781
   * - ``u_fft3`` A
     - 5.589
     - 0.532
     - 0.493
     - 0.133
     - 1.964
     - 2.056
     - 0.684
     - 0.593
   * - ``u_tw`` A
     - 5.460
     - 0.254
     - 0.382
     - 0.153
     - 1.730
     - 1.989
     - 1.405
     - 1.146

Every read closes. The POS macro's clock leads its read registers by
0.209 ns without derates on the grade's tree, against the 0.1 ns that its
margin needs, and CT0 and CAL0 keep their order (0.36 and 0.29 ns).

Clock figures
~~~~~~~~~~~~~

``make check-clock GRADE=133`` on grade-try-2 with the sign-off extraction::

   clock: full slow: 3936 sinks (15 SRAM pins), insertion min 1.684 mean 1.968 max 2.136 (late 2.245) ns,
          SRAM 1.684 to 2.031 ns, skew 0.452 ns, duty distortion 31.4 ps
   clock: full fast: ... insertion max 1.009 ns, skew 0.244 ns, duty distortion 19.5 ps
   clock: low slow:  ... insertion max 2.600 (late 2.733) ns, skew 0.452 ns, duty distortion 22.7 ps
   clock: low fast:  ... insertion max 1.198 ns, skew 0.244 ns, duty distortion 17.8 ps

The skew counts the moved POS pin, and the latest sink is 2.136 ns at full
rate against 3.0 ns and 2.600 ns through the divider against 3.6 ns.

Worst paths
-----------

The record *Worst paths of the 133 MHz grade* lists the three worst setup
and hold paths of every mode and corner of grade-try-2. In mode full at the
slow corner the worst setup path is logic depth in the FFT butterfly
(``u_fft.u_butterfly.diff_re[14]`` to ``prod_ri[30]``, +0.100 ns, 35 cells,
66% of the arrival in logic), followed by the POS reads (+0.113 ns, 96%
macro access). Mode low has +1.899 ns (the AHB read gate) and mode shift
+2.827 ns (the ``rst_ref_n`` bound). The worst hold is +0.084 ns in mode
shift at the fast corner, into the first stage of the frame FIFO's write
pointer synchronizer, and +0.088 ns in modes full and low, from the CT1
read register's ``read_taken`` and into the CT1 data inputs. None of them
is a repair chain. Next on the worst setup path we would try a retimed
split of the butterfly's multiply, which is an RTL change and is not made
here, or a seed or density change of the layout; on hold, a margin of its
own on the synchronizer's first stages.

Power
-----

All at the typical corner with the sign-off parasitics of the grade's
layout, from zero-delay activity of gate-level runs at 7.5 ns. The grade
has no power goal.

.. list-table::
   :header-rows: 1

   * - Case
     - 120 MHz
     - 133 MHz
     - Runs
   * - Busy window, sign-off power check
     - 26.483 mW
     - 29.381 mW
     - power-busy-4, power-busy-133
   * - Idle window, sign-off power check
     - 2.438 mW
     - 2.563 mW
     - power-idle-4, power-idle-133
   * - Whole workload (``power_mw``)
     - 22.46 mW
     - 24.61 mW
     - closure-6, grade-record-1
   * - Rate bench, full rate, busy
     - 26.617 mW
     - 29.538 mW
     - eclipse-4, eclipse-133
   * - Rate bench, low rate, busy
     - 13.747 mW
     - 15.185 mW (51.4% of full)
     - eclipse-4, eclipse-133
   * - Idle standard-cell power against full load, slow corner
     - 13.95%
     - 13.24%
     - signoff-14a, grade-try-2
   * - SRAM macros, upper bound from the accesses (timer)
     - 19.651 mW (8.935)
     - 21.833 mW (9.928)
     - eclipse-4 counts; power-busy-4, power-busy-133

The busy power grows by 10.9%, a little less than the clock's 11.1%,
because leakage and the clock-independent part stay. The grade's runs are
``signoff run signoff/ifp_133_power_busy.toml --only power`` (and
``_idle``), ``make power-eclipse GRADE=133`` and ``make power-ratio
GRADE=133``, whose benches run ``clk_ref`` at 7.5 ns (``+period_ns=7.5``).

What was not run
----------------

The 4.1 ns pulse of the requirements is not met at the grade, by design,
and is checked at 3.69 ns. A metal-only change on the grade was not made.
The margin script was run in mode full at the slow corner only.
