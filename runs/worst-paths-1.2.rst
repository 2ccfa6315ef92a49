Worst paths of release 1.2
==========================

This record lists, for every mode at the slow and fast corners, the three
worst setup and hold paths of the release-1.2 layout, with the worst
recovery and removal path of each apart. Every figure in the tables comes
from the sign-off output of the release-1.2 base, which ``make signoff`` of a
clean clone of 6c5eb74 wrote with SIGNOFF PASS. Its layout is that of run
closure-4 (layout commit 7964682, ``6_final.def`` MD5 363256ce…), and
release 1.2 is commit e217cf1. The tables and the path excerpts below them
were written by commit 9967a18 from that sign-off output with::

   python3 scripts/worst_paths.py build/signoff/full --partial --excerpt

The sentences under each table were written after reading the path reports
themselves.

Reading the tables
------------------

Launch and Capture are the clock latencies at the launching and capturing
clock pins, and Skew is Capture less Launch. Cells counts the cells of the
data path, the launching register included, and Repair counts those of them
that the repair steps inserted. SRAM is the delay through a macro in the
data path plus the macro's own setup or hold time where the path ends on one.
The class names the largest of four shares of the data path and check (macro
access, wire, logic depth, clock skew), and ``scripts/worst_paths.py --help``
gives the rules. For hold and removal only the SRAM hold time and the skew
against the check are counted, because a longer data path only adds hold
margin.

No path fails. The worst setup slack is 0.718 ns (the resampler's product,
``full`` at the slow corner) and the worst hold slack is 0.055 ns (a scan
data hop in the twiddle unit, every mode at the fast corner), both as in the
closure-4 row of the run table. At the slow corner the setup paths are set by
logic depth and by the 6.95 ns read access of the position SRAM, and hold by
the SRAMs' data-in hold time (about 0.95 ns). At the fast corner hold is set
by clock skew and by the same SRAM hold time (0.37 ns there).

Shift-mode setup paths
----------------------

In mode ``shift`` the setup report does not show the three worst setup
paths. Its path group ``path delay`` lists five paths, all recovery checks
from ``rst_ref_n`` (1.491 ns at the slow corner), so the setup checks of the
same ``set_max_delay`` on ``rst_ref_n`` (4.245 ns) fall outside it. The
script ranks every row by the endpoint slacks in the run's ``sta.tsv`` and
fails when the report lacks a ranked path. With ``--partial`` it lists such
a row without figures, which is how the shift tables below were made.

We read those three paths in a separate session on the same layout
(``final.odb`` of the sign-off run), the same SPEF and the sign-off's own
written SDC for ``shift``, with ``report_checks -path_delay max -to`` each
endpoint. It gave the same slacks as ``sta.tsv`` to 0.1 ps (4.2451, 5.4723
and 5.5205 ns at the slow corner, 6.6494, 7.1385 and 7.1594 ns at the fast
one). The session is not a sign-off result. It timed the ``scan_out`` ports
quite differently from the sign-off run (a 67 ns miss against a 25 ns pass),
so only these three paths were taken from it. The worst of them at the slow
corner reads (capacitance in pF in this session)::

   Startpoint: rst_ref_n (input port clocked by clk_ref)
   Endpoint: u_resets.u_core_to_fab.stage1$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_scan)
   Path Group: path delay
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1    0.0129    0.0386    0.0158    0.0158 v rst_ref_n (in)
        2    0.0111    0.0313    0.1147    0.1305 v input5300/X (sg13g2_buf_8)
        1    0.0258    0.0393    0.1197    0.2502 v load_slew11092/X (sg13g2_buf_8)
        1    0.0082    0.0297    0.1164    0.3666 v load_slew11098/X (sg13g2_buf_8)
        1    0.0411    0.0476    0.1256    0.4922 v load_slew12462/X (sg13g2_buf_8)
      ... 16 rows left out
        7    0.0364    0.1951    0.2755    3.0182 v rebuffer9729/X (sg13g2_buf_1)
        5    0.0317    0.1721    0.2917    3.3099 v rebuffer9774/X (sg13g2_buf_1)
        4    0.0222    0.0772    0.2240    3.5339 v rebuffer9931/X (sg13g2_buf_2)
        4    0.0292    0.0924    0.1914    3.7253 v fanout13472/X (sg13g2_buf_2)
                       0.0925    0.0032    3.7285 v u_resets.u_core_to_fab.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                           3.7285   data arrival time

                                 8.3330    8.3330   max_delay
                                -0.3594    7.9736   library setup time
                                           7.9736   data required time
   -------------------------------------------------------------------------------------
                                           7.9736   data required time
                                          -3.7285   data arrival time
   -------------------------------------------------------------------------------------
                                           4.2451   slack (MET)

The script's own figures for it, taken from that session's report, are 24
cells, 22 of them repair buffers, and class wire (85%). The other two paths
run through the same buffer chain and end in two ``a22oi`` cells (19 cells,
16 repair buffers, wire).

full, slow_1p08V_125C
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Arrival (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Cells
     - Repair
     - Largest cell delay (ns)
     - SRAM (ns)
     - Class
   * - setup 1
     - ``u_resampler.mul_phase[1]$_DFFE_PP0P_``
     - ``u_resampler.products[119]$_DFFE_PP0P_``
     - 0.718
     - 9.134
     - 2.120
     - 1.910
     - -0.210
     - 36
     - 2
     - 0.480 ``_52938_`` (sg13g2_or4_2)
     - 0.000
     - logic depth (75%)
   * - setup 2
     - ``u_pos.u_macro``
     - ``u_pos.g_read_b.u_read.rdata[2]$_DFF_PP0_``
     - 0.730
     - 9.027
     - 2.075
     - 1.895
     - -0.180
     - 1
     - 0
     - 6.952 ``u_pos.u_macro`` (RM_IHPSG13_2P_512x32_c2_bm_bist)
     - 6.952
     - macro access (96%)
   * - setup 3
     - ``u_pos.u_macro``
     - ``u_pos.g_read_b.u_read.rdata[28]$_DFF_PP0_``
     - 0.730
     - 9.027
     - 2.075
     - 1.895
     - -0.180
     - 1
     - 0
     - 6.952 ``u_pos.u_macro`` (RM_IHPSG13_2P_512x32_c2_bm_bist)
     - 6.952
     - macro access (96%)
   * - recovery 1
     - ``rst_fab_n``
     - ``u_ahb.phase[1]$_DFFE_PN0P_``
     - 1.947
     - 8.915
     - 1.574
     - 1.403
     - -0.171
     - 14
     - 13
     - 0.190 ``load_slew11686`` (sg13g2_buf_2)
     - 0.000
     - wire (87%)
   * - hold 1
     - ``u_ingest.ct_wdata_q[58]$_DFFE_PP0P_``
     - ``u_ct1.u_macro``
     - 0.177
     - 2.989
     - 1.915
     - 1.920
     - 0.006
     - 4
     - 3
     - 0.372 ``rebuffer11925`` (sg13g2_buf_1)
     - 0.947
     - macro access (47%)
   * - hold 2
     - ``u_fft.g_write[1].data_q[31]$_DFFE_PP0P_``
     - ``u_fft1.u_macro``
     - 0.206
     - 3.221
     - 1.892
     - 2.132
     - 0.241
     - 4
     - 3
     - 0.576 ``hold12859`` (sg13g2_dlygate4sd3_1)
     - 0.957
     - macro access (42%)
   * - hold 3
     - ``u_ingest.cal_wdata_q[22]$_DFFE_PP0P_``
     - ``u_cal1.u_macro``
     - 0.222
     - 3.053
     - 1.950
     - 1.920
     - -0.030
     - 3
     - 2
     - 0.447 ``rebuffer6242`` (sg13g2_buf_1)
     - 0.965
     - macro access (47%)
   * - removal 1
     - ``u_clocks.u_divider.u_clear``
     - ``u_clocks.u_request_half.stage2$_DFF_PN0_``
     - 0.339
     - 0.736
     - 0.176
     - 0.529
     - 0.354
     - 2
     - 1
     - 0.305 ``hold13053`` (sg13g2_dlygate4sd2_1)
     - 0.000
     - clock skew (48%)

The worst setup path runs from ``u_resampler.mul_phase[1]`` through 34 logic
cells of the resampler's multiply to ``u_resampler.products[119]`` in one
clk_core cycle, no stage above 0.48 ns, so it is logic depth, and to gain
margin we would next split that product over two register stages. The worst
hold path ends on data input ``A_DIN[58]`` of the corner-turn SRAM ``u_ct1``,
whose hold time of 0.947 ns at this corner is met by a 1.07 ns data path
with three repair buffers (macro access), and at 0.177 ns it is above the
flow's 0.1 ns hold margin, so nothing is planned.

Worst setup path (full, slow_1p08V_125C)::

   Startpoint: u_resampler.mul_phase[1]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_resampler.products[119]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0559    0.0014    2.1205 ^ u_resampler.mul_phase[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        2    9.7603    0.0900    0.3563    2.4768 ^ u_resampler.mul_phase[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        8   30.3558    0.0964    0.1218    2.5985 v rebuffer6930/Y (sg13g2_inv_2)
        5   16.6296    0.1345    0.1598    2.7583 ^ _29518_/Y (sg13g2_nor2_2)
        6   26.6902    0.1076    0.2165    2.9749 ^ _29606_/X (sg13g2_a21o_2)
        4   21.3106    0.1327    0.1671    3.1420 v _50188_/Y (sg13g2_inv_1)
      ... 27 rows left out
        2    8.8155    0.0777    0.1211    8.6642 v _54089_/Y (sg13g2_nor2b_1)
        1    5.1719    0.0995    0.1197    8.7839 ^ _54091_/Y (sg13g2_nor2b_1)
        1    2.9258    0.1009    0.1605    8.9444 ^ _54099_/Y (sg13g2_xnor2_1)
        1    3.6195    0.0488    0.1896    9.1341 ^ _54101_/X (sg13g2_a21o_1)
                       0.0488    0.0003    9.1343 ^ u_resampler.products[119]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                                           9.1343   data arrival time

      ...
                       0.0549    0.0009   10.2431 ^ u_resampler.products[119]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500    9.9931   clock uncertainty
                                 0.1805   10.1737   clock reconvergence pessimism
                                -0.3213    9.8524   library setup time
                                           9.8524   data required time
   -------------------------------------------------------------------------------------
                                           9.8524   data required time
                                          -9.1343   data arrival time
   -------------------------------------------------------------------------------------
                                           0.7181   slack (MET)

Worst hold path (full, slow_1p08V_125C)::

   Startpoint: u_ingest.ct_wdata_q[58]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ct1.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0463    0.0017    1.9149 ^ u_ingest.ct_wdata_q[58]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        1    3.2243    0.0551    0.2843    2.1991 ^ u_ingest.ct_wdata_q[58]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        2   27.7154    0.1482    0.1431    2.3423 v rebuffer6646/Y (sg13g2_inv_1)
        3  233.4968    0.3746    0.2742    2.6165 ^ rebuffer6648/Y (sg13g2_inv_4)
        1   15.0393    0.1151    0.3720    2.9885 ^ rebuffer11925/X (sg13g2_buf_1)
                       0.1535    0.0007    2.9892 ^ u_ct1.u_macro/A_DIN[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.9892   data arrival time

      ...
                       0.1001    0.0007    1.9204 ^ u_ct1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.9704   clock uncertainty
                                -0.1045    1.8660   clock reconvergence pessimism
                                 0.9466    2.8126   library hold time
                                           2.8126   data required time
   -------------------------------------------------------------------------------------
                                           2.8126   data required time
                                          -2.9892   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1766   slack (MET)

full, fast_1p32V_m40C
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Arrival (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Cells
     - Repair
     - Largest cell delay (ns)
     - SRAM (ns)
     - Class
   * - setup 1
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[20]$_DFF_PN0_``
     - 3.322
     - 6.950
     - 0.761
     - 0.709
     - -0.051
     - 8
     - 0
     - 0.139 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (73%)
   * - setup 2
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[23]$_DFF_PN0_``
     - 3.323
     - 6.948
     - 0.761
     - 0.707
     - -0.053
     - 8
     - 0
     - 0.139 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (73%)
   * - setup 3
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[18]$_DFF_PN0_``
     - 3.333
     - 6.937
     - 0.761
     - 0.707
     - -0.054
     - 8
     - 0
     - 0.139 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (72%)
   * - recovery 1
     - ``rst_fab_n``
     - ``u_ahb.phase[1]$_DFFE_PN0P_``
     - 3.252
     - 7.057
     - 0.761
     - 0.697
     - -0.064
     - 14
     - 13
     - 0.078 ``load_slew11686`` (sg13g2_buf_2)
     - 0.000
     - wire (89%)
   * - hold 1
     - ``u_twiddle.refused$_DFF_PP0_``
     - ``u_twiddle.answer_pending[1]$_DFF_PP0_``
     - 0.055
     - 0.944
     - 0.809
     - 0.977
     - 0.168
     - 1
     - 0
     - 0.135 ``u_twiddle.refused$_DFF_PP0_`` (sg13g2_sdfrbpq_1)
     - 0.000
     - clock skew (54%)
   * - hold 2
     - ``u_ingest.ct_wdata_q[62]$_DFFE_PP0P_``
     - ``u_ct1.u_macro``
     - 0.058
     - 1.298
     - 0.877
     - 0.863
     - -0.014
     - 4
     - 3
     - 0.161 ``rebuffer6670`` (sg13g2_buf_1)
     - 0.370
     - macro access (47%)
   * - hold 3
     - ``frm_tdata[11]``
     - ``u_stream_in.u_fifo.words[206]$_DFF_P_``
     - 0.062
     - 0.774
     - 0.686
     - 0.767
     - 0.081
     - 1
     - 0
     - 0.081 ``input5235`` (sg13g2_buf_1)
     - 0.000
     - clock skew (42%)
   * - removal 1
     - ``u_clocks.u_divider.u_clear``
     - ``u_clocks.u_request_half.stage2$_DFF_PN0_``
     - 0.113
     - 0.312
     - 0.074
     - 0.219
     - 0.144
     - 2
     - 1
     - 0.132 ``hold13053`` (sg13g2_dlygate4sd2_1)
     - 0.000
     - clock skew (47%)

The worst setup path is the AHB read decode from ``ahb_haddr[3]`` to
``u_ahb.ahb_hrdata[20]``, eight cells (0.69 ns) after the 5.5 ns input
delay, which is logic depth with 3.3 ns to spare, and nothing is planned for
it at this corner. The worst hold path is a scan data hop from
``u_twiddle.refused`` straight into the ``SCD`` pin of
``u_twiddle.answer_pending[1]`` with no cell between them, where the launch
register hangs below the clock gate ``u_twiddle.u_request_gate`` and the
capture register three leaf buffers down the main clk_core tree, which
reaches it 0.168 ns later (0.124 ns after reconvergence pessimism), so it is
clock skew, and next we would put one delay cell on that hop or stitch the
chain so that it does not cross from the gated branch to the main tree.

Worst setup path (full, fast_1p32V_m40C)::

   Startpoint: ahb_haddr[3] (input port clocked by clk_fab)
   Endpoint: u_ahb.ahb_hrdata[20]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_fab)
   Path Group: clk_fab
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                                 5.5000    6.2607 ^ input external delay
        1    3.8490    0.0142    0.0024    6.2631 ^ ahb_haddr[3] (in)
        2   26.6895    0.0741    0.0840    6.3471 ^ input5187/X (sg13g2_buf_1)
        4   12.7531    0.0787    0.0992    6.4463 v _50140_/Y (sg13g2_a22oi_1)
        7   31.9180    0.0540    0.1385    6.5848 v _56593_/X (sg13g2_or2_2)
        3   12.9629    0.0507    0.0623    6.6470 ^ _56611_/Y (sg13g2_nor2_2)
        6   21.0883    0.0401    0.0979    6.7449 ^ _56612_/X (sg13g2_and2_2)
        6   27.4810    0.0482    0.1011    6.8461 ^ _56613_/X (sg13g2_and2_2)
        1    3.8313    0.0851    0.0578    6.9039 v _56820_/Y (sg13g2_a221oi_1)
        1    4.2482    0.0566    0.0458    6.9496 ^ _56821_/Y (sg13g2_o21ai_1)
                       0.0566    0.0003    6.9499 ^ u_ahb.ahb_hrdata[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           6.9499   data arrival time

      ...
                       0.0141    0.0009   10.7093 ^ u_ahb.ahb_hrdata[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   10.4093   clock uncertainty
                                 0.0000   10.4093   clock reconvergence pessimism
                                -0.1375   10.2718   library setup time
                                          10.2718   data required time
   -------------------------------------------------------------------------------------
                                          10.2718   data required time
                                          -6.9499   data arrival time
   -------------------------------------------------------------------------------------
                                           3.3218   slack (MET)

Worst hold path (full, fast_1p32V_m40C)::

   Startpoint: u_twiddle.refused$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_twiddle.answer_pending[1]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0157    0.0012    0.8090 ^ u_twiddle.refused$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   11.0081    0.0352    0.1346    0.9436 v u_twiddle.refused$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.0352    0.0007    0.9443 v u_twiddle.answer_pending[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           0.9443   data arrival time

      ...
                       0.0295    0.0007    0.9774 ^ u_twiddle.answer_pending[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.0274   clock uncertainty
                                -0.0437    0.9836   clock reconvergence pessimism
                                -0.0943    0.8893   library hold time
                                           0.8893   data required time
   -------------------------------------------------------------------------------------
                                           0.8893   data required time
                                          -0.9443   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0550   slack (MET)

low, slow_1p08V_125C
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Arrival (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Cells
     - Repair
     - Largest cell delay (ns)
     - SRAM (ns)
     - Class
   * - setup 1
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[20]$_DFF_PN0_``
     - 1.989
     - 8.792
     - 1.574
     - 1.433
     - -0.141
     - 8
     - 0
     - 0.347 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (72%)
   * - setup 2
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[23]$_DFF_PN0_``
     - 1.996
     - 8.784
     - 1.574
     - 1.428
     - -0.146
     - 8
     - 0
     - 0.347 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (72%)
   * - setup 3
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[6]$_DFF_PN0_``
     - 2.007
     - 8.748
     - 1.574
     - 1.427
     - -0.147
     - 9
     - 0
     - 0.273 ``_56580_`` (sg13g2_inv_1)
     - 0.000
     - logic depth (71%)
   * - recovery 1
     - ``rst_fab_n``
     - ``u_ahb.phase[1]$_DFFE_PN0P_``
     - 1.947
     - 8.915
     - 1.574
     - 1.403
     - -0.171
     - 14
     - 13
     - 0.190 ``load_slew11686`` (sg13g2_buf_2)
     - 0.000
     - wire (87%)
   * - hold 1
     - ``u_ingest.ct_wdata_q[58]$_DFFE_PP0P_``
     - ``u_ct1.u_macro``
     - 0.177
     - 3.436
     - 2.362
     - 2.415
     - 0.053
     - 4
     - 3
     - 0.372 ``rebuffer11925`` (sg13g2_buf_1)
     - 0.947
     - macro access (47%)
   * - hold 2
     - ``u_fft.g_write[1].data_q[31]$_DFFE_PP0P_``
     - ``u_fft1.u_macro``
     - 0.206
     - 3.668
     - 2.339
     - 2.627
     - 0.288
     - 4
     - 3
     - 0.576 ``hold12859`` (sg13g2_dlygate4sd3_1)
     - 0.957
     - macro access (42%)
   * - hold 3
     - ``u_ingest.cal_wdata_q[22]$_DFFE_PP0P_``
     - ``u_cal1.u_macro``
     - 0.222
     - 3.500
     - 2.397
     - 2.414
     - 0.017
     - 3
     - 2
     - 0.447 ``rebuffer6242`` (sg13g2_buf_1)
     - 0.965
     - macro access (47%)
   * - removal 1
     - ``u_clocks.u_divider.u_clear``
     - ``u_clocks.u_request_half.stage2$_DFF_PN0_``
     - 0.339
     - 0.736
     - 0.176
     - 0.529
     - 0.354
     - 2
     - 1
     - 0.305 ``hold13053`` (sg13g2_dlygate4sd2_1)
     - 0.000
     - clock skew (48%)

With clk_core at half rate the resampler and SRAM paths fall to 8.8 ns of
slack, and the worst setup path is the clk_fab AHB read decode from
``ahb_haddr[3]`` to ``u_ahb.ahb_hrdata[20]``, 1.71 ns through eight cells
after the 5.5 ns input delay (logic depth), where we would first upsize the
input buffer ``input5187`` (``sg13g2_buf_1`` into 32 fF, 0.21 ns slew) if
the AHB budget ever shrank. The worst hold path is the same SRAM data-in
hold at ``u_ct1`` as in ``full`` (0.177 ns, macro access), with both clock
latencies about 0.45 ns longer through the divider, and nothing is planned.

Worst setup path (low, slow_1p08V_125C)::

   Startpoint: ahb_haddr[3] (input port clocked by clk_fab)
   Endpoint: u_ahb.ahb_hrdata[20]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_fab)
   Path Group: clk_fab
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                                 5.5000    7.0742 ^ input external delay
        1    3.9076    0.0341    0.0054    7.0796 ^ ahb_haddr[3] (in)
        2   31.7794    0.2095    0.2294    7.3090 ^ input5187/X (sg13g2_buf_1)
        4   11.7086    0.1737    0.2473    7.5563 v _50140_/Y (sg13g2_a22oi_1)
        7   31.4671    0.1233    0.3469    7.9032 v _56593_/X (sg13g2_or2_2)
        3   11.9735    0.1123    0.1476    8.0508 ^ _56611_/Y (sg13g2_nor2_2)
        6   20.6166    0.0918    0.2377    8.2885 ^ _56612_/X (sg13g2_and2_2)
        6   27.7568    0.1120    0.2477    8.5361 ^ _56613_/X (sg13g2_and2_2)
        1    3.5601    0.1827    0.1399    8.6760 v _56820_/Y (sg13g2_a221oi_1)
        1    4.1966    0.1232    0.1160    8.7920 ^ _56821_/Y (sg13g2_o21ai_1)
                       0.1232    0.0003    8.7923 ^ u_ahb.ahb_hrdata[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           8.7923   data arrival time

      ...
                       0.0304    0.0009   11.4327 ^ u_ahb.ahb_hrdata[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   11.1327   clock uncertainty
                                 0.0000   11.1327   clock reconvergence pessimism
                                -0.3515   10.7812   library setup time
                                          10.7812   data required time
   -------------------------------------------------------------------------------------
                                          10.7812   data required time
                                          -8.7923   data arrival time
   -------------------------------------------------------------------------------------
                                           1.9888   slack (MET)

Worst hold path (low, slow_1p08V_125C)::

   Startpoint: u_ingest.ct_wdata_q[58]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_ct1.u_macro (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0463    0.0017    2.3620 ^ u_ingest.ct_wdata_q[58]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        1    3.2243    0.0551    0.2843    2.6462 ^ u_ingest.ct_wdata_q[58]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        2   27.7154    0.1482    0.1431    2.7894 v rebuffer6646/Y (sg13g2_inv_1)
        3  233.4968    0.3746    0.2742    3.0636 ^ rebuffer6648/Y (sg13g2_inv_4)
        1   15.0393    0.1151    0.3720    3.4356 ^ rebuffer11925/X (sg13g2_buf_1)
                       0.1535    0.0007    3.4363 ^ u_ct1.u_macro/A_DIN[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           3.4363   data arrival time

      ...
                       0.1001    0.0007    2.4146 ^ u_ct1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    2.4646   clock uncertainty
                                -0.1515    2.3131   clock reconvergence pessimism
                                 0.9466    3.2597   library hold time
                                           3.2597   data required time
   -------------------------------------------------------------------------------------
                                           3.2597   data required time
                                          -3.4363   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1766   slack (MET)

low, fast_1p32V_m40C
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Arrival (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Cells
     - Repair
     - Largest cell delay (ns)
     - SRAM (ns)
     - Class
   * - setup 1
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[20]$_DFF_PN0_``
     - 3.322
     - 6.950
     - 0.761
     - 0.709
     - -0.051
     - 8
     - 0
     - 0.139 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (73%)
   * - setup 2
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[23]$_DFF_PN0_``
     - 3.323
     - 6.948
     - 0.761
     - 0.707
     - -0.053
     - 8
     - 0
     - 0.139 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (73%)
   * - setup 3
     - ``ahb_haddr[3]``
     - ``u_ahb.ahb_hrdata[18]$_DFF_PN0_``
     - 3.333
     - 6.937
     - 0.761
     - 0.707
     - -0.054
     - 8
     - 0
     - 0.139 ``_56593_`` (sg13g2_or2_2)
     - 0.000
     - logic depth (72%)
   * - recovery 1
     - ``rst_fab_n``
     - ``u_ahb.phase[1]$_DFFE_PN0P_``
     - 3.252
     - 7.057
     - 0.761
     - 0.697
     - -0.064
     - 14
     - 13
     - 0.078 ``load_slew11686`` (sg13g2_buf_2)
     - 0.000
     - wire (89%)
   * - hold 1
     - ``u_twiddle.refused$_DFF_PP0_``
     - ``u_twiddle.answer_pending[1]$_DFF_PP0_``
     - 0.055
     - 1.127
     - 0.992
     - 1.179
     - 0.188
     - 1
     - 0
     - 0.135 ``u_twiddle.refused$_DFF_PP0_`` (sg13g2_sdfrbpq_1)
     - 0.000
     - clock skew (54%)
   * - hold 2
     - ``u_ingest.ct_wdata_q[62]$_DFFE_PP0P_``
     - ``u_ct1.u_macro``
     - 0.058
     - 1.481
     - 1.060
     - 1.065
     - 0.005
     - 4
     - 3
     - 0.161 ``rebuffer6670`` (sg13g2_buf_1)
     - 0.370
     - macro access (47%)
   * - hold 3
     - ``frm_tdata[11]``
     - ``u_stream_in.u_fifo.words[206]$_DFF_P_``
     - 0.062
     - 0.774
     - 0.686
     - 0.767
     - 0.081
     - 1
     - 0
     - 0.081 ``input5235`` (sg13g2_buf_1)
     - 0.000
     - clock skew (42%)
   * - removal 1
     - ``u_clocks.u_divider.u_clear``
     - ``u_clocks.u_request_half.stage2$_DFF_PN0_``
     - 0.113
     - 0.312
     - 0.074
     - 0.219
     - 0.144
     - 2
     - 1
     - 0.132 ``hold13053`` (sg13g2_dlygate4sd2_1)
     - 0.000
     - clock skew (47%)

The worst setup path is the same AHB read decode as in ``full`` (3.322 ns,
logic depth), and nothing is planned for it. The worst hold path is the same
scan data hop in the twiddle unit as in ``full`` (0.055 ns), with the
capture clock 0.188 ns after the launch clock (clock skew), and the same
delay cell or restitched chain is what we would try next.

Worst setup path (low, fast_1p32V_m40C)::

   Startpoint: ahb_haddr[3] (input port clocked by clk_fab)
   Endpoint: u_ahb.ahb_hrdata[20]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_fab)
   Path Group: clk_fab
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                                 5.5000    6.2607 ^ input external delay
        1    3.8490    0.0142    0.0024    6.2631 ^ ahb_haddr[3] (in)
        2   26.6895    0.0741    0.0840    6.3471 ^ input5187/X (sg13g2_buf_1)
        4   12.7531    0.0787    0.0992    6.4463 v _50140_/Y (sg13g2_a22oi_1)
        7   31.9180    0.0540    0.1385    6.5848 v _56593_/X (sg13g2_or2_2)
        3   12.9629    0.0507    0.0623    6.6470 ^ _56611_/Y (sg13g2_nor2_2)
        6   21.0883    0.0401    0.0979    6.7449 ^ _56612_/X (sg13g2_and2_2)
        6   27.4810    0.0482    0.1011    6.8461 ^ _56613_/X (sg13g2_and2_2)
        1    3.8313    0.0851    0.0578    6.9039 v _56820_/Y (sg13g2_a221oi_1)
        1    4.2482    0.0566    0.0458    6.9496 ^ _56821_/Y (sg13g2_o21ai_1)
                       0.0566    0.0003    6.9499 ^ u_ahb.ahb_hrdata[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                           6.9499   data arrival time

      ...
                       0.0141    0.0009   10.7093 ^ u_ahb.ahb_hrdata[20]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.3000   10.4093   clock uncertainty
                                 0.0000   10.4093   clock reconvergence pessimism
                                -0.1375   10.2718   library setup time
                                          10.2718   data required time
   -------------------------------------------------------------------------------------
                                          10.2718   data required time
                                          -6.9499   data arrival time
   -------------------------------------------------------------------------------------
                                           3.3218   slack (MET)

Worst hold path (low, fast_1p32V_m40C)::

   Startpoint: u_twiddle.refused$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_twiddle.answer_pending[1]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0157    0.0012    0.9915 ^ u_twiddle.refused$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   11.0081    0.0352    0.1346    1.1260 v u_twiddle.refused$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.0352    0.0007    1.1267 v u_twiddle.answer_pending[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           1.1267   data arrival time

      ...
                       0.0295    0.0007    1.1790 ^ u_twiddle.answer_pending[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.2290   clock uncertainty
                                -0.0629    1.1661   clock reconvergence pessimism
                                -0.0943    1.0717   library hold time
                                           1.0717   data required time
   -------------------------------------------------------------------------------------
                                           1.0717   data required time
                                          -1.1267   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0550   slack (MET)

shift, slow_1p08V_125C
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Arrival (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Cells
     - Repair
     - Largest cell delay (ns)
     - SRAM (ns)
     - Class
   * - setup 1
     - ``rst_ref_n``
     - ``u_resets.u_core_to_fab.stage1$_DFF_PP0_``
     - 4.245
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not in the report
   * - setup 2
     - ``rst_ref_n``
     - ``u_resets.core_reset_req$_DFF_PP1_``
     - 5.472
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not in the report
   * - setup 3
     - ``rst_ref_n``
     - ``u_resets.core_hold$_DFF_PP1_``
     - 5.520
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not in the report
   * - recovery 1 (max_delay)
     - ``rst_ref_n``
     - ``u_ct1.u_read.rdata[60]$_DFF_PP0_``
     - 1.491
     - 6.513
     - -
     - -
     - -
     - 45
     - 43
     - 0.371 ``load_slew12555`` (sg13g2_buf_1)
     - 0.000
     - wire (92%)
   * - hold 1
     - ``u_ingest.ct_wdata_q[58]$_DFFE_PP0P_``
     - ``u_ct1.u_macro``
     - 0.177
     - 2.878
     - 1.803
     - 1.816
     - 0.013
     - 4
     - 3
     - 0.372 ``rebuffer11925`` (sg13g2_buf_1)
     - 0.947
     - macro access (47%)
   * - hold 2
     - ``u_fft.g_write[1].data_q[31]$_DFFE_PP0P_``
     - ``u_fft1.u_macro``
     - 0.206
     - 3.110
     - 1.780
     - 2.028
     - 0.247
     - 4
     - 3
     - 0.576 ``hold12859`` (sg13g2_dlygate4sd3_1)
     - 0.957
     - macro access (42%)
   * - hold 3
     - ``u_ingest.cal_wdata_q[22]$_DFFE_PP0P_``
     - ``u_cal1.u_macro``
     - 0.222
     - 2.941
     - 1.839
     - 1.815
     - -0.023
     - 3
     - 2
     - 0.447 ``rebuffer6242`` (sg13g2_buf_1)
     - 0.965
     - macro access (47%)
   * - removal 1
     - ``u_clocks.u_divider.u_clear``
     - ``u_clocks.u_request_half.stage2$_DFF_PN0_``
     - 0.339
     - 0.736
     - 0.176
     - 0.529
     - 0.354
     - 2
     - 1
     - 0.305 ``hold13053`` (sg13g2_dlygate4sd2_1)
     - 0.000
     - clock skew (48%)

Rows marked not in the report come from the endpoint slacks in sta.tsv, because
the path report does not show their paths.

The worst setup path, from ``rst_ref_n`` to the synchronizer
``u_resets.u_core_to_fab.stage1``, is the path read above, a serial chain of
22 repair buffers of about 0.12 ns each (wire), and the same chain up to the
mux ``_30727_`` also carries the worst recovery path to
``u_ct1.u_read.rdata[60]`` (1.491 ns, 43 of 45 cells repair buffers), so
next we would drive ``rst_ref_n`` from one buffer near its pin into a tree
rather than the repair's chain. The worst hold path is the SRAM data-in hold
at ``u_ct1`` (0.177 ns, macro access) as in the functional modes, and
nothing is planned.

Worst hold path (shift, slow_1p08V_125C)::

   Startpoint: u_ingest.ct_wdata_q[58]$_DFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_scan)
   Endpoint: u_ct1.u_macro (rising edge-triggered flip-flop clocked by clk_scan)
   Path Group: clk_scan
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0463    0.0017    1.8032 ^ u_ingest.ct_wdata_q[58]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
        1    3.2243    0.0551    0.2843    2.0875 ^ u_ingest.ct_wdata_q[58]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
        2   27.7154    0.1482    0.1431    2.2306 v rebuffer6646/Y (sg13g2_inv_1)
        3  233.4968    0.3746    0.2742    2.5048 ^ rebuffer6648/Y (sg13g2_inv_4)
        1   15.0393    0.1151    0.3720    2.8769 ^ rebuffer11925/X (sg13g2_buf_1)
                       0.1535    0.0007    2.8776 ^ u_ct1.u_macro/A_DIN[58] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           2.8776   data arrival time

      ...
                       0.1001    0.0007    1.8157 ^ u_ct1.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.8657   clock uncertainty
                                -0.1114    1.7543   clock reconvergence pessimism
                                 0.9466    2.7010   library hold time
                                           2.7010   data required time
   -------------------------------------------------------------------------------------
                                           2.7010   data required time
                                          -2.8776   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1766   slack (MET)

shift, fast_1p32V_m40C
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ns)
     - Arrival (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
     - Cells
     - Repair
     - Largest cell delay (ns)
     - SRAM (ns)
     - Class
   * - setup 1
     - ``rst_ref_n``
     - ``u_resets.u_core_to_fab.stage1$_DFF_PP0_``
     - 6.649
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not in the report
   * - setup 2
     - ``rst_ref_n``
     - ``u_resets.core_reset_req$_DFF_PP1_``
     - 7.138
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not in the report
   * - setup 3
     - ``rst_ref_n``
     - ``u_resets.core_hold$_DFF_PP1_``
     - 7.159
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - not in the report
   * - recovery 1 (max_delay)
     - ``rst_ref_n``
     - ``u_ct1.u_read.rdata[60]$_DFF_PP0_``
     - 5.500
     - 2.720
     - -
     - -
     - -
     - 45
     - 43
     - 0.150 ``load_slew12555`` (sg13g2_buf_1)
     - 0.000
     - wire (93%)
   * - hold 1
     - ``u_twiddle.refused$_DFF_PP0_``
     - ``u_twiddle.answer_pending[1]$_DFF_PP0_``
     - 0.055
     - 0.891
     - 0.756
     - 0.921
     - 0.166
     - 1
     - 0
     - 0.135 ``u_twiddle.refused$_DFF_PP0_`` (sg13g2_sdfrbpq_1)
     - 0.000
     - clock skew (54%)
   * - hold 2
     - ``u_ingest.ct_wdata_q[62]$_DFFE_PP0P_``
     - ``u_ct1.u_macro``
     - 0.058
     - 1.245
     - 0.824
     - 0.807
     - -0.017
     - 4
     - 3
     - 0.161 ``rebuffer6670`` (sg13g2_buf_1)
     - 0.370
     - macro access (47%)
   * - hold 3
     - ``u_ingest.ct_wdata_q[31]$_DFFE_PP0P_``
     - ``u_ct0.u_macro``
     - 0.066
     - 1.234
     - 0.829
     - 0.793
     - -0.036
     - 4
     - 3
     - 0.120 ``u_ingest.ct_wdata_q[31]$_DFFE_PP0P_`` (sg13g2_sdfrbpq_1)
     - 0.380
     - macro access (48%)
   * - removal 1
     - ``u_clocks.u_divider.u_clear``
     - ``u_clocks.u_request_half.stage2$_DFF_PN0_``
     - 0.113
     - 0.312
     - 0.074
     - 0.219
     - 0.144
     - 2
     - 1
     - 0.132 ``hold13053`` (sg13g2_dlygate4sd2_1)
     - 0.000
     - clock skew (47%)

Rows marked not in the report come from the endpoint slacks in sta.tsv, because
the path report does not show their paths.

The worst setup path is the same ``rst_ref_n`` chain to
``u_resets.u_core_to_fab.stage1`` (6.649 ns, wire in the separate session),
with the same remedy if it were ever needed. The worst hold path is the scan
data hop in the twiddle unit (0.055 ns, capture clock 0.166 ns later, clock
skew), and the same delay cell or restitched chain is what we would try
next.

Worst hold path (shift, fast_1p32V_m40C)::

   Startpoint: u_twiddle.refused$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk_scan)
   Endpoint: u_twiddle.answer_pending[1]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_scan)
   Path Group: clk_scan
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
      ...
                       0.0157    0.0012    0.7559 ^ u_twiddle.refused$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
        2   11.0081    0.0352    0.1346    0.8904 v u_twiddle.refused$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
                       0.0352    0.0007    0.8912 v u_twiddle.answer_pending[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
                                           0.8912   data arrival time

      ...
                       0.0295    0.0007    0.9215 ^ u_twiddle.answer_pending[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    0.9715   clock uncertainty
                                -0.0410    0.9305   clock reconvergence pessimism
                                -0.0943    0.8362   library hold time
                                           0.8362   data required time
   -------------------------------------------------------------------------------------
                                           0.8362   data required time
                                          -0.8912   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0550   slack (MET)

Classification read by hand
---------------------------

We read the worst setup and hold path of four tables in the reports and
compared what dominates them with the script's class. All nine agree.

.. list-table::
   :header-rows: 1

   * - Table
     - Path
     - Class
     - What the report shows
   * - full, slow
     - setup 1
     - logic depth (75%)
     - 34 logic cells after the launching register, largest stage 0.48 ns,
       and the 0.21 ns skew against it is given back by 0.18 ns of
       reconvergence pessimism
   * - full, slow
     - hold 1
     - macro access (47%)
     - SRAM hold time 0.947 ns at ``A_DIN[58]``, a data path of three
       repair buffers, skew 6 ps
   * - low, slow
     - setup 1
     - logic depth (72%)
     - eight cells of AHB read decode after the 5.5 ns input delay, none
       above 0.35 ns
   * - low, slow
     - hold 1
     - macro access (47%)
     - as in ``full``, with both latencies 0.45 ns longer
   * - shift, slow
     - setup 1
     - not in the report (wire, 85%, in the separate session)
     - 22 of 24 cells are repair buffers of about 0.12 ns each
   * - shift, slow
     - recovery 1
     - wire (92%)
     - 43 of 45 cells are repair buffers on ``rst_ref_n``
   * - shift, slow
     - hold 1
     - macro access (47%)
     - as in ``full``
   * - full, fast
     - setup 1
     - logic depth (73%)
     - the AHB read decode, 0.69 ns through eight cells
   * - full, fast
     - hold 1
     - clock skew (54%)
     - ``Q`` straight into ``SCD``, capture clock 0.168 ns after launch

Checks of the script
--------------------

Besides the ranking check that caught the shift-mode gap, the script was run
on copies of the run's ``setup.rpt``, ``hold.rpt`` and ``sta.tsv`` of the six
modes and corners, each copy with one fault. Every faulty copy ended with
exit status 1 and the message below, and the clean copy gave the same tables
as the run's own folder.

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - ``full`` fast ``hold.rpt`` cut after 40,000 bytes, inside a row
     - ``hold.rpt:540: row without a description``
   * - ``low`` slow ``hold.rpt`` with only the warning lines
     - ``hold.rpt: holds no path``
   * - folder ``timing/shift`` removed
     - ``no reports for mode shift at corner slow_1p08V_125C``
   * - ``full`` slow ``setup.rpt`` removed
     - ``setup.rpt: missing``
   * - cell name of one row without its parentheses
     - ``setup.rpt:300: unknown row``
   * - SRAM access delay of one row changed by 1 ns
     - ``setup.rpt:625: time 9.0271 does not follow from 2.0753 and the delay``
   * - ``low`` fast ``sta.tsv`` removed
     - ``sta.tsv: missing``
   * - clean copy without ``--partial``
     - ``setup path to u_resets.u_core_to_fab.stage1$_DFF_PP0_/D (slack 4.2451)
       is not in the report``

A report cut exactly between two paths still parses. The ranking check
catches it only where the lost paths are among the ranked ones.

Not done
--------

The typical corner was not tabulated, although the script reads it. The
figures of the shift-mode setup paths come from the separate session, not
from the sign-off run, and no other path of that session was used. The
suggestions under the tables were not tried on the layout.
