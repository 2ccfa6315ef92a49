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

@BASE@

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
