Hand-off views
==============

This run built the hand-off views from the routed layout that ``make
signoff`` built on commit 3c4dd0c, whose sign-off run gave ``SIGNOFF PASS``
(30 checks), and checked them with ``make check-views``. The scripts that
write and check the views are those of commit 66b538a, which changed no
layout step, so the committed views name that commit. Every step ran on two
cores.

Order of the views and the sign-off run
---------------------------------------

``make views`` took its parasitics from the sign-off run, so it could only run
after ``make signoff``, and the sign-off run could not compare the committed
views with current ones. ``make signoff`` now runs the sign-off extraction
alone (``--only parasitics``, 167 s) after the layout, writes the views from
its parasitics, and then starts the whole sign-off run, whose ``rebuilt`` check
compares them with ``views/``. The extraction alone gave the same SPEF as the
whole run's, apart from the date line, and the views written from either were
equal byte for byte.

The router's view writer signs the first line of each file with its own name
and build. ``make views`` puts the project's header in its place::

   # Abstract of ifp, written by make views (flow/views.tcl) from the routed layout of commit 66b538a

``signoff run --only rebuilt`` then passed 5 of 5 items against the committed
``views/``.

Timing models against the flat block
------------------------------------

Each model was timed in a top-level netlist with its mode's constraints, as
read by the flat session and moved to the model's pins, against the routed
DEF with the sign-off parasitics in OpenROAD. The table gives the worst
difference of model slack minus flat slack in each port class. A positive
figure means that the model is optimistic. The two functional modes gave the
same figures on every ``clk_fab`` port, and only the scan outputs differ.

.. list-table::
   :header-rows: 1

   * - Port class (ports)
     - Full slow setup / hold (ps)
     - Full fast setup / hold (ps)
     - Low slow setup / hold (ps)
     - Low fast setup / hold (ps)
   * - Frame stream (67)
     - -7.7 / +15.3
     - -5.7 / +7.8
     - -7.7 / +15.3
     - -5.7 / +7.8
   * - Spectrum stream (43)
     - -17.8 / +24.1
     - -12.5 / +13.7
     - -17.8 / +24.1
     - -12.5 / +13.7
   * - AHB and interrupt (90)
     - +7.7 / +13.8
     - -6.2 / +6.6
     - +7.7 / +13.8
     - -6.2 / +6.6
   * - Fabric reset (1)
     - -1.0 / +9.5
     - -0.7 / +3.3
     - -1.0 / +9.5
     - -0.7 / +3.3
   * - Scan outputs (8)
     - +9.6 / -1.6
     - +2.8 / +2.2
     - +6.2 / +6.8
     - +1.4 / +3.4

With the tolerance of 10 ps the check fails: 22 faults at each slow corner
and 2 at each fast corner. All are inputs, optimistic for hold by 10.0 to
24.1 ps, and ``spc_tready`` is also 17.8 ps pessimistic for setup::

   liberty check: full slow FAIL, 22 faults, tolerance 10 ps
   full slow: FAIL frm_tvalid hold: flat 0.6906 ns, model 0.7059 ns, +15.3 ps
   full slow: FAIL spc_tready hold: flat 0.5196 ns, model 0.5437 ns, +24.1 ps
   liberty check: full fast FAIL, 2 faults, tolerance 10 ps
   full fast: FAIL spc_tready hold: flat 0.1702 ns, model 0.1839 ns, +13.7 ps

Two causes add up. Inputs with small pin capacitance (under 0.01 pF) read a
median of 8.1 ps better for hold at the slow corner and 2.4 ps at the fast
corner, and outputs read 7.3 ps and 2.3 ps better for setup, so the model's
late clock inside the block is about that much short. The rest follows the
pin capacitance: the model gives each input one lumped capacitance, which the
chip's driver sees in full, while the routed net shields part of it. The
difference grows from 7.7 ps at 0.003 pF to 24.1 ps at ``spc_tready``'s
0.117 pF. The design fix is an input buffer at the pin of each such input.
The check stays at 10 ps and its failure is listed as pending.

``rst_ref_n`` is printed but not compared. Its only bound is a maximum delay
without clock latency, and the model's arc counts from the clock pin, so the
model's slack is larger by the tree's latency (flat 6.415 ns, model
7.846 ns at the slow corner).

The negative test removed the setup arc of ``ahb_hready`` from the full slow
model, and the check refused it::

   check-liberty: the model without the setup arc of ahb_hready was refused, as it must be

The clock arrivals at the registers that the port budgets count from, as the
flat sessions measured them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow late / early (ns)
     - Fast late / early (ns)
   * - ``clk_fab``
     - 1.605 / 1.444
     - 0.743 / 0.670
   * - ``clk_core``, mode full
     - 2.222 / 1.998
     - 1.018 / 0.917
   * - ``clk_core``, mode low
     - 2.638 / 2.375
     - 1.185 / 1.068

OpenROAD's own model writer was also tried once, on mode full at the slow
corner. Its model was up to 254 ps from the flat block (spectrum stream
setup), so it was not taken further.

Abstract and repeat
-------------------

::

   lef check: PASS, 231 signal pins as in the DEF and the pin order, 2 supply pins on 228 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, nothing on TopVia2, TopMetal2
   check-lef: the abstract with ahb_haddr[0] moved was refused, as it must be
   check-repeat: the LEF and the four timing models came out the same twice

Not checked
-----------

The SPEF, netlist, GDS and constraints are copies and were not checked
beyond the sign-off run. The models were compared at their port slacks only:
pin capacitances, slews, pulse widths and the shift mode were not compared,
and no model was written for mode shift. The scan outputs were compared
through a copy of ``clk_core`` on the ``clk_ref`` pin. The abstract's
antenna figures and the shapes of its obstructions were not compared with
the layout. The whole ``make signoff`` with the new order was not run, only
its steps one by one on the layout of commit 3c4dd0c.

Six-tap layout and the late clock
---------------------------------

The views were then written from the routed six-tap layout and its sign-off
parasitics (``make views VIEW_SPEF_DIR=build/signoff/full/parasitics``) and
checked with ``make check-views``, on two cores. The views took 13 s and
``check-liberty`` 2.5 minutes. With the check as it stood, the models failed
against the flat block at every mode and corner (195 faults at full slow, 12
at full fast), and the offset of the earlier layout had grown::

   liberty check: full slow FAIL, 195 faults, tolerance 10 ps
   full slow: FAIL ahb_haddr[0] hold: flat 0.4211 ns, model 0.4347 ns, +13.6 ps

We followed ``ahb_haddr[0]`` path by path. The model's hold arc at the
clock and data slews of the top-level run is 14.7 ps shorter than the flat
path's capture clock, data delay and hold time added up. Derates, clock
uncertainty and CRPR are not the cause. The router writes the delay arcs
without derates and the top-level run applies them (2.5606 ns in the table
times 1.05 is the 2.6887 ns that the top reports for ``ahb_hrdata[0]``),
the check arcs carry them, uncertainty is 50 ps on both sides, and neither
side removes common path pessimism on a port path (both report 0). At ideal
input slews and without driving cells the flat block and the table agree
within 2 to 5 ps.

The difference is in the slews. The timer that the sign-off run and this
check use takes the slew of a pin that case analysis holds constant into the
gate that pin drives. ``test_mode`` reaches the ``B`` pin of the clock test
mux through an inverter, and its driving cell raises the late slew after
``u_clocks.u_tmux_fab.u_nand_func`` from 0.0534 to 0.0599 ns. The late clock
at ``u_ahb.ahb_hrdata[0]`` then arrives at 1.7694 ns instead of 1.7577 ns.
The router's timer, which writes the models, leaves that slew out and gives
1.7586 ns. The same fault is described and fixed in OpenSTA pull request
401, *dcalc: no slew merge for constant disabled arcs*. The flat session of
the check now times the block twice, first as the sign-off run does
(``flat_signoff.tsv``), then with the 2063 arcs cut that leave a constant pin
for a live one (``flat.tsv``, which the models are held to). Most of them
are reset pins of flops without a reset, five are the side inputs of the
clock muxes.

Model minus flat slack on the six-tap layout, mode full (mode low gives the
same figures on every ``clk_fab`` port), as median and range in ps:

.. list-table::
   :header-rows: 1

   * - Ports, check
     - Slow, as signed off
     - Slow, constant arcs cut
     - Fast, as signed off
     - Fast, constant arcs cut
   * - Inputs (123), setup
     - +9.6 (-17.4 to +12.6)
     - -2.1 (-29.1 to +0.9)
     - +2.1 (-12.8 to +3.3)
     - -0.9 (-15.8 to +0.3)
   * - Inputs (123), hold
     - +12.8 (+10.8 to +38.6)
     - +1.2 (-0.9 to +27.0)
     - +3.6 (+2.7 to +16.4)
     - +0.5 (-0.3 to +13.4)
   * - Outputs (86), setup
     - -1.5 (-8.5 to -0.8)
     - -1.5 (-8.5 to -0.8)
     - -0.4 (-3.8 to -0.1)
     - -0.5 (-3.8 to -0.1)
   * - Outputs (86), hold
     - +1.1 (-1.2 to +1.8)
     - +1.1 (-1.2 to +1.8)
     - +0.2 (-0.6 to +2.7)
     - +0.2 (-0.6 to +2.7)

The cut moves every input by 11.6 ps at the slow corner and 3.0 ps at the
fast corner and no output, because it lowers the late arrival at the
reference register (``clk_fab`` 1.7870 to 1.7754 ns at slow) that the input
budgets count from. With the cut, 18 faults remain at full slow and 6 at full
fast, all on frame stream data inputs, worst ``frm_tdata[28]``::

   full slow: FAIL frm_tdata[28] setup: flat 4.0949 ns, model 4.0658 ns, -29.1 ps
   full slow: FAIL frm_tdata[28] hold: flat 0.2781 ns, model 0.3051 ns, +27.0 ps

These are the lumped pin capacitances. Every input that reads more than
6.5 ps optimistic for hold at the slow corner has a pin capacitance of
0.056 pF or more, most of the sixteen above 0.09 pF (``frm_tdata[28]``
0.101 pF, ``frm_tdata[60]`` 0.110 pF), while the 20 inputs under 0.01 pF
have a median of -0.5 ps. The six-tap layout has more such nets on the west
edge than the four-tap one, and ``spc_tready`` is now within 6 ps.

The tolerance stays at 10 ps. The check still refuses the model without the
setup arc of ``ahb_hready``. ``check-lef`` and ``check-repeat`` were run
after the change and the views were not changed by it.

Not done in this run: the pin-to-first-cell wire of each input was not
measured from the layout, so the share of the frame stream miss that an
input buffer at the pin would remove is not known; the sign-off timing is
compared with the models only in ``flat_signoff.tsv`` and not printed by the
check; the scan output setup difference of -8.5 ps was not traced.

Port buffers at the pins
------------------------

The frame stream inputs that failed the comparison had their port buffer
far from the pin. On the routed closure-1 layout (commit 29c3f56) we listed,
for every input, the cells on the pin's own net and their distance from the
pin: global placement had pulled each port buffer towards the logic it
serves, 631 um for ``frm_tdata[28]``, 688 to 697 um for ``frm_tdata[52]`` and
``frm_tdata[56]``, and 544 um for ``spc_tready``. Hold repair had put its
buffers on some of these pin nets too (``frm_tdata[54]``). The pin nets were
therefore long wires, which the model lumps into one pin capacitance.

``flow/post_global_place.tcl`` now moves each port buffer (the flow's
``input*`` and ``output*`` buffers, the only cell on a pin's net) to its pin
right after global placement. Legalization then moves it by a few sites.
Run pb-1 built commit 8efd07f with ``make signoff`` from a clean clone on
eight threads: 211 buffers moved, the farthest by 688.5 um. The sign-off run
passed 31 checks and failed only ``rebuilt``, because the committed views
were those of the closure-1 layout. Setup slack at slow was +0.718 ns in mode
full (+0.677 on closure-1), hold at fast +0.069 ns, cell area 643,898 um2.

``make check-views`` on that layout gave model minus flat slack, as the worst
difference in each port class in ps, the same in both functional modes
except for the scan outputs:

.. list-table::
   :header-rows: 1

   * - Port class (ports)
     - Slow setup / hold
     - Fast setup / hold
   * - Frame stream (67)
     - -0.7 / -0.5
     - -0.5 / -0.6
   * - Spectrum stream (43)
     - -1.7 / +1.1
     - -0.7 / +0.5
   * - AHB and interrupt (90)
     - -2.6 / +0.7
     - -2.4 / +0.3
   * - Fabric reset (1)
     - -2.2 / +1.9
     - -1.1 / +0.9
   * - Scan outputs (8), mode full
     - -5.9 / +3.9
     - -3.5 / +2.7
   * - Scan outputs (8), mode low
     - -10.4 / +7.0
     - -4.1 / +3.2

Every functional port now agrees within 2.6 ps, against 29.1 ps before. The
comparison failed once, at ``scan_out[7]`` in mode low at slow, 0.4 ps over
the tolerance::

   low slow: FAIL scan_out[7] setup: flat 12.5004 ns, model 12.4900 ns, -10.4 ps

We timed that path in both sessions. The chain's last flop
(``u_spectral.start_bin[6]``) reaches the pin's output buffer through two
repair inverters, an inv_1 that drives 0.164 pF with a 1.03 ns slew and an
inv_2 that drives 0.230 pF with a 0.78 ns slew. The model's arc from
``clk_ref`` was 10.3 ps longer than the flat path. The two inverters are
the repair's: they take the scan output's load off the flop's functional
net, and the path has 12.5 ns of slack, so nothing makes the repair drive it
harder. The sign-off slew limit (the kit's 2.5 ns) is met.

With the duty-cycle resizes of run duty-d on the same placement, the
comparison passed in all four models. The scan outputs then read -5.5 ps
(full) and -9.3 ps (low) at slow, and every other port within 2.6 ps.
Slow scan output nets remain in the layout. They are listed in the
integration notes.
