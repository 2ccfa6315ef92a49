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
