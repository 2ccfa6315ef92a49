Trial netlist
=============

The trial netlist took the full RTL through synthesis, floorplan, power grid,
scan insertion and placement at 120 MHz, to judge cell count, floorplan and
timing before the first full pass.

Cell count and TAPS
-------------------

The first synthesis of the integrated RTL (commit eb77334, ``TAPS`` = 4)
gave 34,907 cells, 4,569 of them registers, with 0.502 mm² of standard cells
and 1.186 mm² of macros. A run that kept the hierarchy counted the units as
follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan estimate
   * - spectral
     - 7,543
     - 7,000
   * - fft
     - 7,227
     - 9,500
   * - resampler
     - 6,452
     - 7,000
   * - nonlin
     - 3,434
     - 3,000
   * - ingest
     - 3,054
     - 2,000
   * - stream_in
     - 2,444
     - 1,800
   * - stream_out
     - 1,611
     - 1,000
   * - ahb_regs
     - 762
     - 1,500
   * - SRAM wrappers
     - 1,726
     -
   * - clock unit, resets, sets, glue
     - 503
     - 200

The resampler's unit runs measured 2,478 cells at ``TAPS`` = 2, 5,867 at 4 and
7,508 at 6. At the first synthesis ``TAPS`` = 4 left the design 5.8% over the
planned 33,000 cells, and ``TAPS`` = 2 would have left it 4.5% under at the
cost of linear interpolation, so we kept 4 for this pass. The clock gates that
idle power later called for replaced the enable multiplexers of the gated
registers, and the design then synthesized to 31,087 cells at ``TAPS`` = 4
(commit 9049bd1), 5.8% under the plan. Six taps were held back at that point
because their weights, rounded one by one, added up to 16,383 or 16,385 in
some phases, so a constant input moved and the bench's flat-tile run would
have failed. The rounding rule now gives every phase a sum of exactly 16,384,
and ``TAPS`` is 6, at 33,011 cells. The record "Six resampler taps" gives the
change and its figures.

Placement
---------

The floorplan generator sizes the core from the synthesized cell area, with
scan flops counted flop by flop and 18% for the tree and repair, at 53%
utilization. At commit 9049bd1 this gave a die of 2296.32 x 1530.90 um and a
placed utilization of 51%, with eight chains of 569 to 571 flops and a global
placement overflow of 0.29 at its last iteration. Setup at the slow corner in
mode ``full``, with scan flops, clock gates, 5% derates, 3% uncertainty and
ideal clocks (the flow's placement report)::

   paths                              worst setup slack (ns)
   read of u_cal0                     0.451
   read of u_ct0                      0.451
   read of u_pos                      0.665
   read of u_tw                       0.449
   read of u_fft0                     1.307
   into u_fft                         0.570
   into u_spectral                    0.839
   frame stream, inputs               3.957
   spectrum stream, outputs           4.322
   AHB-Lite, inputs                   2.246
   AHB-Lite, outputs                  3.785
   resets, inputs                     1.306

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - WNS (ns)
     - Worst SRAM read (ns)
   * - First placement, RTL of eb77334
     - 34,907
     - +0.14
     - +0.14 (POS)
   * - Placement at 9049bd1
     - 31,087
     - +0.45
     - +0.45 (TW)

The first placement's SRAM reads were the tightest paths because each read
register's load enable put an AOI and an inverter between the macro pins and
the flop. Each read register now has a clock gate of its own and takes its D
input straight from the macro, which gained 0.3 ns on POS and CT. The target
for this stage was setup within about 5% of the period (-0.42 ns); both runs
met it with positive slack.
