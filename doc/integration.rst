Integration notes
=================

Stangeria-IFP is delivered as one hard block, ``ifp``, for the sounder's
on-board processor. This page lists what the chip must provide and what it
can rely on. The ports, stream formats and registers are given in the
interface document, and the inside of the block in the plan.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - ``ifp.gds``
     - Layout, with the ten SRAM macros and the kit's cells merged
   * - ``ifp.lef``
     - Abstract: outline, pins, obstructions up to TopMetal1
   * - ``ifp_full_slow.lib``, ``ifp_full_fast.lib``, ``ifp_low_slow.lib``,
       ``ifp_low_fast.lib``
     - Timing models of the two functional modes, one corner each, each
       written in a session of its own
   * - ``ifp.v``
     - Final netlist, with scan
   * - ``ifp_slow.spef``, ``ifp_fast.spef``
     - Extracted parasitics
   * - ``ifp_full.sdc``, ``ifp_low.sdc``, ``ifp_shift.sdc``
     - The block's constraints by mode, as signed off
   * - ``ifp.pins``
     - Pin order, edge by edge

Outline and pins
----------------

The die is 2296.32 um wide and 1530.90 um high (1.5 to 1). The frame stream
pins are on the west edge and the spectrum stream pins on the east edge, on
Metal3. The AHB pins and ``irq`` are on the north edge, and the clock, reset and
test pins on the south edge, on Metal4. ``clk_ref`` is the middle pin of the
south edge. Pins are at up to 10.08 um pitch, centred between the corner
macros.

Signals inside the block use Metal1 to Metal5. TopMetal1 carries the block's
supply stripes, and TopMetal2 is free for the chip over the whole block.

Power
-----

The block's power pins are its TopMetal1 stripes, 4 um wide at 60 um pitch,
running north and south, alternating ``VDD`` and ``VSS``. The chip feeds them
from TopMetal2 straps running east and west, with a via stack wherever a strap
crosses a stripe of its own net. The block's static IR-drop figure assumes
straps of each net at 180 um pitch and takes the crossings as ideal sources,
so the chip's own drop to those crossings comes on top of the block's 3% per
rail and must be budgeted at the chip level.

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
     - Each phase at least 4.14 ns at the pin, so that ``clk_core`` keeps
       4.1 ns at every sink with the block's 40 ps distortion budget, which is
       a duty cycle of 49.7% to 50.3%. The routed block distorts by up to
       65 ps at the slow corner, over that budget, so until it is met
       ``clk_ref`` must keep each phase at least 4.165 ns at the pin.
   * - ``clk_fab``
     - 100 MHz
     - Asynchronous to ``clk_ref``
   * - ``clk_scan``
     - 25 MHz
     - Test only, held low outside test

The block's clock tree starts at the ``clk_ref`` pin. Its insertion delay at
the slow corner is specified at most 3.0 ns at full rate and 3.6 ns at low
rate. The chip tree should balance its own ``clk_ref`` sinks against the
measured figures in the run records. Port
budgets of the streams and the AHB port count from the mean clock arrival at
the block's port registers.

Resets
------

``rst_fab_n`` is the AHB ``HRESETn`` and must be released synchronously to
``clk_fab``. ``rst_ref_n`` may be asserted and released at any time. Both must
be held low for at least 300 ns, with ``clk_ref`` and ``clk_fab`` running.
Software must load the 256 twiddles after power-up, before the first tile.

Test
----

``test_mode`` is static and selects ``clk_scan`` for every scan flop. It also
bypasses the reset synchronizers, so both resets act straight from their pins
in test. ``scan_en`` shifts eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]`` and holds every clock gate open. The clock unit's registers
are not in the chains.
