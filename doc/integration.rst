Integration notes
=================

Stangeria-IFP is delivered as one hard block, ``ifp``, for the sounder's
on-board processor. This page lists what the chip must provide and what it
can rely on. The ports, stream formats and registers are given in the
interface document, and the inside of the block in the plan.

Views
-----

The hand-off views are written from the routed layout by ``make views`` into
``build/views/``. ``make signoff`` builds them after the layout and before its
sign-off run, from the parasitics of a run of the sign-off extraction alone,
and the sign-off run then proves that the LEF and the four timing models
committed in ``views/`` equal the ones just built (Liberty figures within 1%
or 0.5 ps). After a change of the layout the committed copies are renewed
with ``make commit-views``. Every view that ``make views`` writes itself
begins with a header that names its writer and the last commit that changed
the layout's sources.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - View
     - Content
     - Made by
   * - ``ifp.gds``
     - Layout, with the ten SRAM macros and the kit's cells merged
     - The flow's final step, copied
   * - ``ifp.lef``
     - Abstract: outline, pins, obstructions on Metal1 to TopMetal1, supply
       pins on the TopMetal1 stripes, nothing on TopMetal2
     - The router's abstract writer (``flow/views.tcl``), committed
   * - ``ifp_full_slow.lib``, ``ifp_full_fast.lib``, ``ifp_low_slow.lib``,
       ``ifp_low_fast.lib``
     - Timing models of the two functional modes, one corner each
     - The router's model writer (``flow/views.tcl``), each in a session
       of its own with one corner loaded, committed
   * - ``ifp.v``
     - Final netlist, with scan
     - The flow's final step, copied
   * - ``ifp_slow.spef``, ``ifp_fast.spef``
     - Parasitics at the slow corner (maximum RC) and the fast corner
       (minimum RC)
     - The sign-off extraction, copied
   * - ``ifp_full.sdc``, ``ifp_low.sdc``, ``ifp_shift.sdc`` and the files
       they source
     - The block's constraints by mode, as signed off
     - Copied from ``constraints/``
   * - ``ifp.pins``
     - Pin order, edge by edge
     - Copied from ``flow/``

The timing models are written from the mode's own constraints without the
ports' driving cell, so the chip's own driver is timed at the top. Their arcs
count from the ``clk_fab`` and ``clk_ref`` pins and contain the block's clock
tree, 5% derates included. The block's port budgets count from the clock
arrival at a register near the mean of the port registers, so a chip that
times the models must add that arrival to its input delays and take it off
its output delays. For example, at the slow corner ``clk_fab`` reaches that
register 1.911 ns late and 1.725 ns early after the pin (0.868 and
0.784 ns at the fast corner, release 1.3 layout, run closure-6, each the
register that the mode's constraints name at that corner), so the frame
stream's 4.5 ns input budget becomes 6.411 ns for setup and 1.725 ns (from
0 ns) for hold at the model's pin. These arrivals were read from the
timer in OpenROAD at the register's clock pin, with the constraints of mode
``full`` and the sign-off parasitics.

``make check-views`` holds the views to the layout. Each timing model is
placed in a top-level netlist with the constraints of its mode moved to the
model's pins, and every port's worst setup and hold slack is compared
with the flat block's (routed DEF with the sign-off parasitics and the same
constraints, in OpenROAD). The tolerance is 10 ps on every port. On the
release 1.3 layout the functional ports agree within 8.3 ps and the scan
outputs within 8.9 ps (run closure-6; run record *Release 1.3*). The abstract is read back with the die's DEF and its pins must have the DEF's
shapes, lie on the edge and layer that the pin order gives and in its order,
and the supply pins must cover the TopMetal1 stripes. Both checks are seen
to refuse a damaged view in the same target, and the views are written a
second time and compared with the first.

Where the models and the flat block differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three differences are known, and the chip must allow for them.

* The timer of the sign-off run takes the slew of a pin that case analysis
  holds constant into the gate that it drives, and the router's timer, which
  writes the models, does not. The sign-off timing of the flat block
  therefore has a later late clock, and reads every input 11.6 ps worse at
  the slow corner (3.0 ps at the fast corner) than the models do. The check
  holds the models to the flat block with the arcs out of constant pins cut,
  and a chip that times the models with that sign-off timer should keep
  12 ps of extra margin on the inputs.
* Every output port is driven by a buffer next to its pin, found by the
  port and kept from repair, and every input port buffer stands at its pin,
  so a model pin's lumped capacitance is that of a few um of wire and one
  buffer input. On the release 1.3 layout every functional port agrees with
  the flat block within 8.3 ps (``ahb_haddr[5]``, hold, modes ``full`` and
  ``low``, slow corner) and the scan outputs within 8.9 ps (``scan_out[0]``, mode
  ``low``, slow corner), against the check's 10 ps. A chip that times these
  ports with little margin should keep 10 ps on them.
* ``rst_ref_n`` is bounded by a maximum delay without clock latency, which a
  model whose arcs count from the clock pin cannot carry. Its model slack is
  too large by the tree's latency (1.4 ns at the slow corner), so the chip
  must time ``rst_ref_n`` against the flat block or take it as asynchronous,
  as it is.

The constraints source the sign-off command's helper for the mean clock
arrival (``at_mean_arrival``). A chip flow without that command must replace
those calls by the arrivals above.

Outline and pins
----------------

The die is 2296.32 um wide and 1530.90 um high (1.5 to 1). Signals inside
the block use Metal1 to Metal5. TopMetal1 carries the block's supply
stripes, and TopMetal2 is free for the chip over the whole block. Pins are
placed at up to 10.08 um pitch, centred on each edge between its corner
macros, in the order of the pin file (``flow/ifp.pins``). The west and east
edges list their pins from south to north, the north and south edges from
west to east.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Edge
     - Layer
     - Pins, in order
   * - West
     - Metal3
     - ``frm_tready``, ``frm_tlast``, ``frm_tvalid``, ``frm_tdata[0]`` to
       ``frm_tdata[63]``
   * - East
     - Metal3
     - ``spc_tready``, ``spc_tvalid``, ``spc_tlast``, ``spc_tuser[0]`` to
       ``spc_tuser[7]``, ``spc_tdata[0]`` to ``spc_tdata[31]``
   * - North
     - Metal4
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_htrans[1:0]``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_haddr[15:0]``, ``ahb_hwdata[31:0]``, ``ahb_hrdata[31:0]``,
       ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` (each bus from bit 0)
   * - South
     - Metal4
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``test_mode``,
       ``rst_fab_n``, ``clk_ref`` (the middle pin), ``clk_fab``,
       ``clk_scan``, ``rst_ref_n``, ``scan_out[0]`` to ``scan_out[7]``

Port budgets
------------

Every stream and bus port is timed against ``clk_fab``. The budgets below
are the share of the ``clk_fab`` period that the chip may use outside the
block, counted from the clock arrival at a register near the mean of the
port registers, as the Views section explains. Hold is checked against 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay (max)
     - Output delay (max)
   * - Frame stream (``frm_tvalid``, ``frm_tdata``, ``frm_tlast``;
       ``frm_tready``)
     - 4.5 ns
     - 4.5 ns
   * - Spectrum stream (``spc_tready``; ``spc_tvalid``, ``spc_tdata``,
       ``spc_tuser``, ``spc_tlast``)
     - 4.0 ns
     - 4.0 ns
   * - AHB inputs and ``rst_fab_n``; ``ahb_hrdata``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``irq``
     - 5.5 ns
     - 5.0 ns
   * - ``scan_out`` outside test
     - \-
     - 1.0 ns
   * - Every port in mode ``shift``
     - 10.0 ns
     - 10.0 ns

``rst_ref_n`` is asynchronous and bounded by 8.333 ns from its pin to every
register it reaches, without clock latency.

Every port has a maximum transition of 0.5 ns at both corners. The chip
must drive each input with a transition of at most 0.5 ns, and each output
reaches 0.5 ns at most into the 20 fF load of the constraints. Sign-off
checks both at the block's pins.

Power
-----

The block's power pins are its TopMetal1 stripes, 4 um wide at 60 um pitch,
running north and south, alternating ``VDD`` and ``VSS``. The chip feeds them
from TopMetal2 straps running east and west, with a via stack wherever a strap
crosses a stripe of its own net. The block's static IR-drop figure assumes
straps of each net at 180 um pitch and takes the crossings as ideal sources,
so the chip's own drop to those crossings comes on top of the block's 3% per
rail and must be budgeted at the chip level.

Power budget
~~~~~~~~~~~~

Every figure below is the routed block with its extracted parasitics at the
typical corner (``typ_1p20V_25C``, 1.2 V, 25 C), from zero-delay activity of
a gate-level run, so glitch power is left out. The SRAM macros are included.
The timer weighs each macro clock edge by the mean probability of its enable
rather than by the enable at that edge, which reads a rarely enabled macro
low (the twiddle memory most of all); the record *Power* gives the access
counts beside it.

For the chip's budget the table below gives an upper figure for the macros
beside the timer's. Each macro's accesses per interferogram, counted on the
routed netlist at full rate (run eclipse-4, the same at low rate), are
weighed by its energy per read and per write in its typical Liberty (the
internal power of a rising clock edge with that port's enables, such as
26.0 pJ a read and 33.5 pJ a write for the 256-word two-port macro), at the
full-rate throughput of one interferogram every 2,367 core cycles, with the
macro's leakage added. ``scripts/macro_power_bound.py`` makes the table; the
timer's figures are the sign-off power check of the busy window at each
grade (runs power-busy-4 and power-busy-133), and the script refuses a
timer run at the other grade's period. The bound is the figure to budget,
since the timer reads the macros at less than half of it. With the bound in
place of the timer's macro figure, the busy power at full rate would be
26.48 - 8.94 + 19.65 = 37.2 mW at 120 MHz and 29.38 - 9.93 + 21.83 = 41.3 mW
at 133 MHz.

.. list-table:: Upper bound of the SRAM macros' power from their accesses, beside the timer's figure, busy window, typical corner
   :header-rows: 1

   * - Macro
     - Reads, writes per interferogram
     - Bound at 120 MHz (mW)
     - Timer at 120 MHz (mW)
     - Bound at 133 MHz (mW)
     - Timer at 133 MHz (mW)
   * - ``u_fft0.u_macro``
     - 1,216.09, 1,280
     - 3.774
     - 2.050
     - 4.193
     - 2.279
   * - ``u_fft1.u_macro``
     - 1,215.91, 1,280
     - 3.774
     - 2.052
     - 4.193
     - 2.281
   * - ``u_fft2.u_macro``
     - 1,216.09, 1,280
     - 3.774
     - 2.108
     - 4.193
     - 2.341
   * - ``u_fft3.u_macro``
     - 1,215.91, 1,280
     - 3.774
     - 2.107
     - 4.193
     - 2.341
   * - ``u_tw.u_macro``
     - 511, 0
     - 0.674
     - 0.150
     - 0.749
     - 0.167
   * - ``u_ct0.u_macro``
     - 256, 64
     - 1.154
     - 0.134
     - 1.282
     - 0.148
   * - ``u_ct1.u_macro``
     - 256, 64
     - 1.154
     - 0.171
     - 1.282
     - 0.190
   * - ``u_cal0.u_macro``
     - 64, 64
     - 0.484
     - 0.048
     - 0.537
     - 0.054
   * - ``u_cal1.u_macro``
     - 64, 64
     - 0.484
     - 0.056
     - 0.537
     - 0.062
   * - ``u_pos.u_macro``
     - 256, 64
     - 0.605
     - 0.059
     - 0.672
     - 0.065
   * - Total
     - 6,271, 5,440
     - 19.651
     - 8.935
     - 21.833
     - 9.928


.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Case
     - Power
     - Method and run
   * - Full rate, busy
     - 26.48 mW
     - Sign-off power check on the workload's busy window (six tiles in
       steady state, ``clk_core`` 120 MHz), ``signoff/ifp_power_busy.toml``,
       run power-busy-3
   * - Low rate (eclipse), busy
     - 13.75 mW
     - Rate power bench, eight tiles at ``CTRL.RATE_LOW`` = 1 throughout
       (``clk_core`` 60 MHz, ``clk_ref`` 120 MHz, ``clk_fab`` 100 MHz, the
       streams at their rate), busy window from the end of pixel 7 to the
       end of pixel 31, ``make power-eclipse``, run eclipse-3
   * - Full rate, busy, same bench
     - 26.62 mW
     - As above at full rate, run eclipse-3; the low rate takes
       51.6% of it
   * - Idle, clocks running
     - 2.44 mW
     - Sign-off power check on the workload's idle window (25 us, no
       traffic, every unit gate closed), ``signoff/ifp_power_idle.toml``,
       run power-idle-3
   * - Leakage
     - 0.011 mW
     - Leakage of the sign-off power check, whole workload, run closure-6
   * - Whole workload (the specification's figure)
     - 22.46 mW
     - Sign-off power check, whole workload run of the testbench, run
       closure-6; target at most 28.3 mW

Leakage is small at the typical corner. The chip's worst-case budget should
add the slow and fast corners' leakage, which no run here gives.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - Requirement at the pin
   * - ``clk_ref``
     - 120 MHz
     - Each phase at least 4.14 ns at the pin, which is a duty cycle of
       49.7% to 50.3%. The routed block moves an edge by up to 34.5 ps at
       the slow corner on its way to a sink (run closure-3), within its
       40 ps budget, and a 4.1 ns pulse leaves 67 ps from an ideal
       4.167 ns phase. The shortest pulse in the routed 2,000-switch run was
       4.132 ns at the slow corner.
   * - ``clk_fab``
     - 100 MHz
     - Asynchronous to ``clk_ref``
   * - ``clk_scan``
     - 25 MHz
     - Test only, held low outside test

The block's clock trees start at the ``clk_ref`` and ``clk_fab`` pins. The
chip should balance its own sinks of these clocks against the measured
arrivals below (release 1.3 layout, run closure-6, sign-off parasitics;
insertion and skew of ``clk_core`` from the project's clock check, which
counts the SRAM clock pins; the ``clk_scan`` row is from run closure-3 and
was not measured again).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure
     - Slow corner
     - Fast corner
     - Specification
   * - ``clk_core`` insertion, mode ``full`` (mean / latest)
     - 1.998 / 2.132 ns
     - 0.915 / 1.010 ns
     - at most 3.0 ns at the slow corner
   * - ``clk_core`` insertion, mode ``low`` (mean / latest)
     - 2.464 / 2.599 ns
     - 1.106 / 1.201 ns
     - at most 3.6 ns at the slow corner
   * - ``clk_core`` skew with the SRAM clock pins
     - 0.398 ns
     - 0.199 ns
     - at most 0.6 ns
   * - ``clk_core`` duty-cycle distortion (full / low)
     - 28.2 / 20.4 ps
     - 18.9 / 17.5 ps
     - 35 ps (the plan's 40 ps budget less 5 ps in hand)
   * - ``clk_fab`` arrival at the reference register of the port budgets
       (late / early)
     - 1.911 / 1.725 ns
     - 0.868 / 0.784 ns
     - the reference of the port budgets
   * - ``clk_scan`` mean arrival, mode ``shift``
     - 1.870 ns
     - 0.834 ns
     -

Resets
------

``rst_fab_n`` is the AHB ``HRESETn`` and must be released synchronously to
``clk_fab``. ``rst_ref_n`` may be asserted and released at any time. Both must
be held low for at least 300 ns, with ``clk_ref`` and ``clk_fab`` running.
Software must load the 256 twiddles after power-up, before the first tile.
At power-up both resets must be asserted: from metal revision 3 the core
reset is taken on ``clk_core``, which the clock unit starts from ``clk_ref``
under ``rst_ref_n``. From metal revision 3 the table survives every later
reset. On revisions 0
to 2 a reset that meets a twiddle write can damage another twiddle, so
software there loads the whole table again after any reset that came while
it was writing twiddles.

Test
----

``test_mode`` is static and selects ``clk_scan`` for every scan flop. It also
bypasses the reset synchronizers, so both resets act straight from their pins
in test. ``scan_en`` shifts eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]`` and holds every clock gate open. The clock unit's registers
and the two flops of the reset unit that run straight from ``clk_ref`` are
not in the chains.

The eight chains hold 585 to 587 flops each (run closure-3). Each chain
takes its share of the ``clk_fab`` flops first and then of the ``clk_core``
flops, with one lockup latch between them, and ends on a ``clk_core`` flop.
A shift proceeds as follows:

1. Hold ``test_mode`` at 1 from before the first ``clk_scan`` edge to after
   the last. ``clk_ref`` and ``clk_fab`` then reach only the clock unit and
   may keep running, as they do in the project's check.
2. Release ``rst_ref_n`` and ``rst_fab_n`` and hold them high, since test
   mode takes both resets straight from their pins.
3. Set ``scan_en`` to 1, apply ``scan_in[7:0]`` and pulse ``clk_scan`` at up
   to 25 MHz, 587 times to fill the longest chain. Inputs change and outputs
   are strobed within the 10 ns port budgets of mode ``shift``.
4. For a capture, set ``scan_en`` to 0 for one ``clk_scan`` pulse.

The project's scan shift check shifts a pattern through every chain of the
routed netlist at a 40 ns ``clk_scan`` period.

Spare cells and metal-only changes
----------------------------------

The block is prepared for changes after tape-out in Metal1 to Metal5 and
their vias alone. The chip must keep those layers free over the block, as
it already does, since its own wiring over the block uses TopMetal2 only.

Spare modules are spread over the standard-cell area, so that no standard
cell lies more than 200 um from one and no register of the register file,
clock unit, reset control or stream FIFOs more than 160 um. None sits in a
macro channel narrower than 100 um. Each module, named ``spare_K_*`` with
K its number, holds the cells below. Its inputs are tied, its outputs free,
its flop is out of the scan chains and is clocked as a sink of the nearest
functional flop's clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cells
     - Tied to
   * - ``flop_0``: sg13g2_sdfrbpq_1
     - D, SCD and SCE low, RESET_B high, CLK on a clock leaf of its region
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
       ``inv_1``, ``buf_0``, ``buf_1``, ``mux2_0``, ``xor2_0``: drive 1
     - low
   * - ``aoi21_0``, ``oai21_0``: drive 1
     - A1 of ``aoi21_0`` low, the others high
   * - ``tielo_0`` to ``tielo_2``, ``tiehi_0``
     - each drives at most seven pins, so a change can take one more
       constant from it

``ID`` bits 3:0 (``METAL_REV``) read the metal revision, 0 in the base
layers. A value means the same function on every mask set (interface
document, *Metal revisions*). Each bit has a TIEHI and a
TIELO cell side by side (``u_ahb.g_revision[i].u_tie_high`` and
``u_tie_low``), and a change moves the bit's loads from one to the other.

A change is made with ``make eco ECO=NAME`` on the routed base. The change
script reconnects placed tie and spare cells, the touched nets are routed
again, and the flow's last steps write the change's database, netlist and
GDS in a flow variant of their own. ``make eco-check`` then compares every
cell and pin with the base, and ``signoff run signoff/ifp_eco.toml`` checks
the result with the locked limits of the block and with the base layers,
pins, pin order and outline frozen: equivalence with the resynthesized RTL
of the change, the RTL check, timing in all three modes at both corners,
DRC and LVS. Metal revision 1 changed ``ID`` alone on ``ifp`` and uses the
base's hand-off views. Metal revisions 2 and 3 have views of their own on
every mask set.

Metal revision 2
~~~~~~~~~~~~~~~~

Metal revision 2 is made in metal only on all three mask sets. It changes the
drop accounting of the register file and nothing else, and the interface
document gives both versions (section *Register map*, *Metal revisions*).
Ingest keeps drops at least two ``clk_core`` cycles apart. ``DROP_COUNT``
clears on a read and ignores writes, and a drop at a full count sets
``DROP_LOST`` in ``IRQ_STATUS`` bit 2, with its enable in ``IRQ_ENABLE``
bit 2. On ``ifp`` the change stands on metal revision 1. ``ifp_133`` and
``ifp_square`` skip revision 1 and take the change on their released
layouts, so ``METAL_REV`` reads 2 on every mask set that carries it. Each
mask set's last metal revision, now revision 3, is a separate level with a
sign-off configuration for it (``signoff/ifp_eco.toml``,
``signoff/ifp_133_eco.toml`` and ``signoff/ifp_square_eco.toml``).

The outline, pins, pin order and base layers are those of each mask set's
released layout, so the chip's floorplan does not change. The views do,
because the change is routed in Metal1 to Metal5. ``make views
LEVEL=ifp_eco`` (or ``ifp_133_eco``, ``ifp_square_eco``) writes the level's
hand-off folder with the GDS, netlist, SPEF and SDC as for the released
levels, and the LEF and the four timing models (modes ``full`` and ``low`` at
the slow and fast corners) are committed for each level. The models' library
names are ``LEVEL_MODE_CORNER`` (``ifp_eco_full_slow``, for example).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mask set
     - Level
     - Hand-off folder
     - Committed LEF and models
   * - ``ifp``
     - ``ifp_eco``
     - ``build/views_eco``
     - ``views/ifp_eco/``
   * - ``ifp_133``
     - ``ifp_133_eco``
     - ``build/views_133_eco``
     - ``views/ifp_133_eco/``
   * - ``ifp_square``
     - ``ifp_square_eco``
     - ``build/views_square_eco``
     - ``views/ifp_square_eco/``

The chip must time revisions 2 and 3 with their models, because the bus
inputs reach registers that they did not reach in the base. ``ahb_hwdata[2]`` now
reaches the output register of ``ahb_hrdata[2]`` (through the next state of
``DROP_LOST`` and ``IRQ_ENABLE[2]``) and the ``irq`` register (through the new
bits). The ``ahb_haddr`` bits reach the read strobe register of
``DROP_COUNT``, as they reached its write strobe in the base.

From revision 2 every read of ``DROP_COUNT`` clears it, whichever bus master
makes it. A debugger's memory view or a register dump that covers the
register therefore changes the count, and the drops that it read are gone
for software.

The two new flops (``DROP_LOST`` and ``IRQ_ENABLE[2]``) are spare flops,
which stay outside the scan chains, so they are not scan-testable. The eight
chains are unchanged.

Metal revision 3
~~~~~~~~~~~~~~~~

Metal revision 3 is made in metal only on all three mask sets, on revision
2, and ``ID`` reads 0x1F90_0103. It changes how the core reset is asserted
and takes the clears off the registers that hold a twiddle request on its
way to the memory, and nothing else.
The core reset is asserted on the second ``clk_core`` edge after the fabric
side requests it instead of at once, and the registers that hold a twiddle
request on its way to the memory have no clear, so the twiddle memory's
inputs change only on ``clk_core`` edges and the table survives every reset
(interface document, *Resets* and *Metal revisions*). The change moves three
pins of the core reset synchronizer and one ``ID`` tie, and ties the clears
of 82 registers high through free spare inverters and NOR gates. The ECO levels and their views in the table above are now
revision 3's. The views of revision 2 are those of release 1.6.

Nothing changes at the ports. The resets' minimum length, the release of the
core and every port budget stay. The request's path into the core reset
synchronizer is now a crossing into its data input, under the same bound of
one ``clk_ref`` period as every crossing, and the two synchronizer stages
keep their places in the scan chains.

The 133 MHz grade
-----------------

The block comes in a second speed grade, ``ifp_133``, with ``clk_ref`` at
7.5 ns (133.3 MHz), so ``clk_core`` at 7.5 ns at full rate and 15.0 ns at low
rate, and ``clk_fab`` and ``clk_scan`` unchanged. It has the outline, pins,
pin order and power pins of the 120 MHz layout, so the chip's floorplan is
the same for both. Its layout is routed again, so its GDS, netlist, SPEF and
timing models are its own, and its abstract differs from the 120 MHz one
only inside the outline: the obstructions and the antenna figures of its pins
follow its own routing, while the size, every pin's shapes, layers and order
and the supply pins are the same (compared shape by shape on the committed
abstracts). The views are built by ``make views GRADE=133`` into
``build/views_133`` and committed in ``views/ifp_133``. The grade's port
budgets are those of the 120 MHz level. Its scan outputs are timed against
``clk_core`` at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Figure (run grade-try-2)
     - Slow corner
     - Fast corner
     - Limit
   * - ``clk_core`` insertion, mode ``full`` (mean / latest)
     - 1.968 / 2.136 ns
     - 0.910 / 1.009 ns
     - at most 3.0 ns at the slow corner
   * - ``clk_core`` insertion, mode ``low`` (mean / latest)
     - 2.433 / 2.600 ns
     - 1.099 / 1.198 ns
     - at most 3.6 ns at the slow corner
   * - ``clk_core`` skew with the SRAM clock pins
     - 0.452 ns
     - 0.244 ns
     - at most 0.6 ns
   * - ``clk_core`` duty-cycle distortion (full / low)
     - 31.4 / 22.7 ps
     - 19.5 / 17.8 ps
     - 35 ps
   * - Shortest ``clk_core`` pulse in 2,000 rate switches
     - 3.719 ns
     - 3.730 ns
     - 3.69 ns

``clk_ref`` at the pin. The requirements' minimum pulse of 4.1 ns cannot be
met at 7.5 ns, whose half period is 3.75 ns, and the grade does not meet it.
The grade takes 3.69 ns instead, 4.1 ns scaled by the period. The block
distorts the duty cycle by at most 35 ps (31.4 ps measured), so each phase
of ``clk_ref`` at the pin must be at least 3.725 ns: the duty-cycle error
of ``clk_ref`` at the pin may be at most 25 ps, a duty cycle of 49.67% to
50.33%. The block's constraints time ``clk_ref`` with an ideal waveform, so
this share is not timed inside the block.

Timing models. ``views/ifp_133`` holds ``ifp_full_slow.lib``,
``ifp_full_fast.lib``, ``ifp_low_slow.lib`` and ``ifp_low_fast.lib`` of the
grade, with library names ``ifp_133_MODE_CORNER``, written as for the
120 MHz level and checked against the grade's flat block by ``make
check-views GRADE=133`` (10 ps tolerance). The chip must time the grade with
its own models, because the clock tree and the port paths differ.

Power of the grade, at the typical corner with the same method as the
120 MHz level (the grade has no power goal):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Case
     - Power
     - Method and run
   * - Full rate, busy
     - 29.38 mW
     - Sign-off power check on the workload's busy window at 7.5 ns,
       ``signoff/ifp_133_power_busy.toml``, run power-busy-133
   * - Low rate (eclipse), busy
     - 15.18 mW
     - Rate power bench at 7.5 ns (``clk_core`` 66.7 MHz), ``make
       power-eclipse GRADE=133``, run eclipse-133
   * - Idle, clocks running
     - 2.56 mW
     - Sign-off power check on the workload's idle window,
       ``signoff/ifp_133_power_idle.toml``, run power-idle-133
   * - Idle standard-cell power against full load, slow corner
     - 13.24%
     - ``make power-ratio GRADE=133`` (15% at most), run grade-try-2

The grade carries the same 43 spare modules. It skips metal revision 1,
which was made on the 120 MHz layout alone, and takes metal revisions 2 and 3
on its released layout (see *Spare cells and metal-only changes*).

The square derivative
---------------------

The block also comes as ``ifp_square``, the 120 MHz block in a square die
for a chip whose slot is square. It departs from the requirements' 1.5:1
outline by design, at the same die area and utilization, and has every
other limit of ``ifp``. Its netlist is synthesized from the same RTL, but
its layout, GDS, SPEF, abstract and timing models are its own, so the chip
must take all its views from ``views/ifp_square`` and the derivative's
build (``make views LEVEL=ifp_square`` into ``build/views_square``). The
library names are ``ifp_square_MODE_CORNER``. At metal revision 3 the
derivative takes the views of its level ``ifp_square_eco`` instead.

Outline and pins. The die is 1874.88 x 1874.88 um (3,515,175 um², 1:1).
Every interface keeps its edge and layer, and each edge lists its pins in
``ifp``'s order, from the derivative's own pin file (``flow/ifp_square.pins``,
also in ``views/ifp_square``). The pins sit elsewhere along the edges:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - Edge
     - Pins
     - Pitch
     - Place
   * - West
     - 67
     - 10.08 um
     - centred between the west corner macros, ``frm_tready`` at
       y = 554.82 um to ``frm_tdata[63]`` at y = 1220.10 um
   * - East
     - 43
     - 10.08 um
     - centred between the east corner macros, ``spc_tready`` at
       y = 675.78 um to ``spc_tdata[31]`` at y = 1099.14 um
   * - North
     - 98
     - 10.08 um
     - centred on the whole edge, ``ahb_hsel`` at x = 448.32 um to
       ``irq`` at x = 1426.56 um
   * - South
     - 24
     - 7.68 um
     - between the south corner macros, ``scan_in[0]`` at x = 847.68 um
       to ``scan_out[7]`` at x = 1027.20 um, ``clk_ref`` at x = 937.44 um

Power. The supply pins are TopMetal1 stripes as at ``ifp``, 4 um wide at
60 um pitch, 31 of each net. The block's IR-drop figure takes the chip's
TopMetal2 straps at ``ifp``'s 180 um pitch and direction, crossing the
stripes at 310 points of each net, from the derivative's own feed-point
file, which every ``make signoff`` checks against its placed grid
(``ifp``'s has 342 VDD and 304 VSS points). The drop is 0.04% on VDD and
0.06% on VSS (run square-10), against 0.04% at ``ifp``.

Timing models against ``ifp``'s. The table gives the worst port slack of
each interface in the view check's top-level run, where the chip's port
budgets are applied to the model (mode ``full``, run square-10 against
release 1.4's ``ifp``). Mode ``low`` gives the same figures but for the scan
outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Interface
     - Setup, slow, ``ifp``
     - Setup, slow, square
     - Hold, fast, ``ifp``
     - Hold, fast, square
   * - Frame stream inputs
     - 2.633 ns
     - 1.853 ns
     - 0.143 ns
     - 0.149 ns
   * - Frame stream outputs
     - 4.143 ns
     - 3.507 ns
     - 0.281 ns
     - 0.463 ns
   * - Spectrum stream inputs
     - 2.315 ns
     - 2.020 ns
     - 0.205 ns
     - 0.177 ns
   * - Spectrum stream outputs
     - 4.185 ns
     - 4.058 ns
     - 0.225 ns
     - 0.236 ns
   * - AHB inputs
     - 1.593 ns
     - 1.364 ns
     - 0.124 ns
     - 0.142 ns
   * - AHB outputs and ``irq``
     - 3.860 ns
     - 3.499 ns
     - 0.154 ns
     - 0.196 ns

The models agree with the derivative's flat block within 7.3 ps on every
port (``scan_out[5]``, mode ``low``, slow corner). The derivative's
``clk_ref`` pin drives one sg13g2_buf_2 beside it, so the chip sees 4.1 fF
on the pin (``ifp``'s pin drives five cells, 32.0 fF in its model), and the
models' ``clk_ref`` arcs begin at that buffer. Without it, the mode-low
model of run square-5 gave ``scan_out[5]`` 11.9 ps less setup slack than
the flat block.

Clocks. The same limits hold as at ``ifp``. On run square-10:

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Figure (run square-10)
     - Slow corner
     - Fast corner
     - Limit
   * - ``clk_core`` insertion, mode ``full`` (mean / latest)
     - 2.398 / 2.700 ns
     - 1.093 / 1.237 ns
     - at most 3.0 ns at the slow corner
   * - ``clk_core`` insertion, mode ``low`` (mean / latest)
     - 2.881 / 3.182 ns
     - 1.289 / 1.434 ns
     - at most 3.6 ns at the slow corner
   * - ``clk_core`` skew with the SRAM clock pins
     - 0.532 ns
     - 0.249 ns
     - at most 0.6 ns
   * - ``clk_core`` duty-cycle distortion (full / low)
     - 26.2 / 33.4 ps
     - 20.5 / 19.3 ps
     - 35 ps
   * - Shortest ``clk_core`` pulse in 2,000 rate switches
     - 4.138 ns
     - 4.145 ns
     - 4.1 ns

Power of the derivative, at the typical corner on the whole workload
(``power_mw``), is 23.91 mW against ``ifp``'s 22.46 mW and the goal of
28.3 mW, and its idle standard-cell power is 13.24% of full load at the
slow corner (15% at most), both from run square-10.

Open items
----------

At release 1.5 the 120 MHz level and the 133 MHz grade are the layouts of
release 1.4, unchanged (``6_final.def`` MD5 1351abf1 and f9ba1a8d), and their
figures above stand. The grade does not meet the requirements' 4.1 ns
minimum pulse, which cannot hold at 7.5 ns; it holds 3.69 ns, and
``clk_ref`` must keep its duty-cycle error at the pin within 25 ps (see
*The 133 MHz grade*). The square derivative meets every limit of
``ifp`` but the outline, which is its own. The figures nearest their limits
are the hold slack into the SRAM data pins at the fast corner (0.027 ns at
120 MHz, 0.089 ns at 133 MHz, 0.098 ns on the derivative), the grade's
setup slack (+0.100 ns), the duty-cycle distortion (31.4 ps at the grade
and 33.4 ps on the derivative, against 35 ps) and the model differences
(8.9 ps against 10 ps at 120 MHz).
