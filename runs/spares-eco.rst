Spare cells and metal-only changes
==================================

Release 1.1 had no spare cells, and synthesis folded the revision in ``ID``
into the read logic, so a change after tape-out would have needed new base
layers and could not have said which metal revision it was. The block now
carries spare modules and a metal revision field, and a metal-only change
is made and signed off on the routed base. The plan's section *Spare cells
and metal-only changes* gives the design.

Spare modules
-------------

The flow places the modules after global placement (``flow/spares.tcl``,
sites from ``flow/spare_sites.py``). On the layout of commit 7964682, the
closure-4 layout, the cover took 42 modules of 17 cells, 714 cells in all,
against 33,239 cells of the function after synthesis (2.1%). The floorplan
check of the placed design read:

::

   pass utilization 52.7% of the core with the spare cells (52.4% without), target 53 +- 3
   pass spares: 42 modules of 17 cells each, 714 cells
   pass spares: no module in the 4 macro channels under 100 um
   pass spares: farthest standard cell _48137_ is 191 um from a module, limit 200
   pass spares: farthest control register u_ahb.tile_count[15]$_DFF_PP0_ is 155 um from a module, limit 160

The same check refuses the placed design with module 7 taken out (module
missing, and a cell 212 um from the nearest module). A first cover with
reaches of 180 and 110 um and channels up to 160 um wide excluded took 113
modules, because cells in the 145 um bands between the lower macro rows
could only be reached from outside them. A greedy cover alone took 50
modules at 190 um. Dropping redundant modules and merging pairs brought it
to 40 on the 1.1 layout and 42 on this one.

The spare flops are clocked, so the tree builds them as sinks. They stay out
of the scan chains, and the floorplan check and the scan-shift check leave
them out of the chain count. The first sign-off of the closure-4 layout found
the scan-shift check still counting them (``SCAN-SHIFT FAIL``, 42 scan flops
in no chain), which its planted fault reported as a failure of the clean
copy. The check was corrected in commit 4aaa193.

Metal revision
--------------

The first build lost the free TIEHI cells, because the floorplan step's
dead-logic removal takes a cell whose output is unloaded, and the tie repair
gave each load its own tie cell and removed the shared TIELO. The revision
tie cells are now ``dont_touch`` before either runs (``flow/pre_floorplan.tcl``),
and all eight reach the final netlist.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Run
     - Layout and scripts
     - Result
   * - eco-revision-1
     - closure-4 layout (commit 7964682), change scripts of commit 2ee0b35
     - ``make eco ECO=revision``: one load (``_56621_/A2``) moved from net
       ``_28169_`` (``u_ahb.g_revision[0].u_tie_low``) to net ``_29122_``
       (``u_tie_high``), two nets rerouted, no spare cell used, 36 s. The
       change's own check passed and refused a copy with one cell moved by
       a site. The metal-only sign-off passed every check it reached
       (design, size, structure, equiv, crossings, frozen, bench, routing,
       antenna, grid, coverage, lvs, power, placement, parasitics,
       electrical, slack, corners, rtl, ir, macros, gatesim, drc) and was
       stopped before mutants, faults and record to free the cores. The
       release run repeats it whole.
   * - rehearsal-1
     - closure-4 layout (commit 7964682), change scripts of commit 2ee0b35
     - ``make rehearsal``: 28 checks passed (equiv and rtl against the
       patched RTL, frozen, slack, DRC, LVS among them). ``electrical``
       failed: the sticky register's reset had joined the ``irq``
       register's reset leaf, which then drove 9 loads against the kit's
       limit of 8. ``record`` failed because ``runs/signoff.csv`` had no
       ``ifp_eco`` row yet.
   * - rehearsal-2
     - closure-4 layout, change scripts of commit 41e18a7
     - The rehearsal now takes the reset and clock leaf of a register file
       register whose net has a load in hand, and the change stage refuses
       any touched net over 8 loads (``make eco-negative`` shows it
       refusing a change that overloads a net). The change, rerun on the same
       layout, took the reset leaf ``net9553``, and sign-off with ``--only
       parasitics,electrical,slack,frozen,equiv`` passed all five
       (electrical 28 of 28). The full run of ``make rehearsal`` in
       release 1.2 gave ``SIGNOFF PASS ifp_eco: 32 passed`` (run record
       *Release 1.2*).

Rehearsal on spare cells
------------------------

The rehearsal change (``eco/rehearsal.patch``, not merged into the
RTL) adds a sticky ``DROP_SATURATED`` register. A drop that arrives while
``DROP_COUNT`` holds 0xFFFF sets it, the write that clears ``DROP_COUNT``
clears it, and while it is set and ``IRQ_ENABLE`` bit 0 is set, ``irq``
stays asserted. It is built on the spare module nearest to the ``irq``
register, ``spare_40``, 145 um away (``eco/rehearsal.tcl``). The AND
of ``DROP_COUNT[14:0]`` already exists in the counter's logic, and
``eco/find_net.py`` finds it by simulating the netlist (net
``_28351_``, inverted). The counter's gate enable stands for the drop, since
the clearing write is excluded in the same term.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare cells used
     - ``spare_40_flop_0`` (the sticky register, moved to a register file
       reset leaf and to the ``irq`` register's clock leaf), ``inv_0``, ``inv_1``, ``nor2_0``,
       ``nor2_1``, ``aoi21_0``, ``nand2_0``, ``nand2_1``
   * - Nets rerouted
     - 21: the eight new nets on the spare outputs, the four tie nets of
       the module, the reset and the two clock leaves, and ``_01419_``
       (gate enable), ``_06484_`` (``irq_enable[0]`` next), ``_28351_``,
       ``_29120_`` (old ``irq`` next), ``u_ahb.drop_count[15]`` and
       ``u_ahb.write_strobe[3]``
   * - Base cells moved or changed
     - none (``make eco-check``); frozen check 4 of 4 items passed

Slack on the changed paths, mode ``full``, from the sign-off timing of the
base (closure-4) and of the rehearsal (rehearsal-2):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Check
     - Base
     - Rehearsal
   * - ``u_ahb.irq`` D
     - setup, slow
     - 2.473 ns
     - 2.021 ns
   * - ``u_ahb.irq`` D
     - hold, fast
     - 0.255 ns
     - 0.286 ns
   * - ``spare_40_flop_0`` D
     - setup, slow
     - \-
     - 5.952 ns
   * - ``spare_40_flop_0`` D
     - hold, fast
     - \-
     - 0.236 ns

The worst setup slack of the block stays 0.718 ns (mode ``full``, slow) and
the worst hold slack 0.055 ns (fast).
