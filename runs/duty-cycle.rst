Duty-cycle distortion of clk_core
=================================

The routed block of commit 3c4dd0c misses the 40 ps distortion budget of
clk_core at the slow corner (64.5 ps in mode full, 45.5 ps in mode low). We
traced where the distortion comes from and tried three fixes on the clock
tree. None meets the budget in both modes without a new hold miss in mode
shift, so no fix is kept in the flow and the item stays pending. The best
figure is 44.7 ps (run duty-c-pair, mode low, slow corner).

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
