Rate switch on the routed netlist
=================================

The requirement asks that no ``clk_core`` pulse is shorter than 4.1 ns in a
gate-level run of 2,000 random-phase switches of the rate select. Until now
the rate switch run simulated the clock unit's netlist alone, with cell
delays and a 20 fF load in place of the tree, so it said nothing about the
pulse at a sink. Run rate-switch-routed-1 (``make rate-switch-routed`` on
commit 0483495) simulates the whole routed netlist instead, with delays from
the sign-off parasitics, at the slow and fast corners. Run
rate-switch-routed-2 was the same target with every sink watched
(``RATE_EVERY_SINK=1``, commit e2ee403, whose scripts are those of
0483495). Both took the routed layout of commit 3c4dd0c (``6_final.def``
and ``6_final.v``) and the parasitics that the sign-off run extracted from
it, copied into ``build/``.

How the run works
-----------------

The timer reads the DEF, the mode ``full`` constraints and the corner's SPEF,
and writes an SDF. Mode ``full`` holds the ``clk_half`` gate of the mux
closed, and with that case the SDF gave 0 to the arcs behind the gate
(``u_clocks.u_combine.u_invert_b`` and the B input of ``u_combine``), so the
low-rate path would have run without delay. The script takes that case away
before it writes the SDF, and it times the reset arcs as well. The only zero
rows left in the clock path are the test mux arcs from ``test_mode`` and
``clk_scan``, which stay at 0 in the run (a listing of the slow SDF, made
once).

The same script finds the clock network by query from the source of
``clk_core`` in the constraints. Back from the combining gate it follows logic
and the registers on ``clk_ref`` and ``clk_half`` to the ports, and it stops
at the one register on another clock, ``u_resets.half_request`` on
``clk_fab``, which carries the rate request. Forward from the combining gate
it follows buffers, inverters and the test mux, passes through 46 clock gates
and ends at 3,773 sinks, 15 of them SRAM clock pins. Nothing in it names a
tree cell, so a new tree is found the same way.

The simulator runs the whole netlist, which takes about a minute a corner, so
no cut was needed. The ports stay idle and scan is off. The bench forces the
request net at random times, so that its phase against ``clk_ref`` is random
and not tied to the ``clk_fab`` grid, and one request in 20 also starts a
``rst_ref_n`` pulse of 300 to 600 ns, which goes through the block's own
synchronizer. The enable and test enable of every clock gate in the tree are
forced to 1, because the idle core would otherwise close them.

Pulses are measured, both phases, at these pins:

* the output of the combining gate (``u_clocks.u_combine.u_cell/Y``)
* all 15 SRAM clock pins
* per unit, the gated and the ungated register clock pins with the earliest
  and the latest rising arrival, and those where the timer's falling arrival
  leads or trails the rising one the most
* the 32 pins of the block at either end of that spread

That came to 157 pins at the slow corner and 154 at the fast one. A first
version watched only the earliest and latest pins by arrival (76 pins, commit
39b9291) and reported 4.120 ns at the slow corner. A simulation of the same
bench with every sink watched then found 4.101 ns at
``u_stream_out.u_fifo.words[308]`` and ``[309]``, which the arrival had not
picked, and the timer's spread ranks them 11th and 12th of the block. Hence
the present choice, which finds the same pin at the slow corner. At the fast
corner run rate-switch-routed-2 found 4.138 ns at
``u_stream_out.u_fifo.words[195]``, 1 ps under the 4.139 ns of the watched
pins, so the watched pins can miss the shortest pulse by a time step.

Results
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Shortest pulse
     - Phase
     - Where
   * - slow
     - combining gate
     - 4.131 ns
     - high
     - ``u_clocks.u_combine.u_cell/Y``
   * - slow
     - SRAM clock pins
     - 4.153 ns
     - high
     - ``u_fft3.u_macro/B_CLK``
   * - slow
     - registers behind a clock gate
     - 4.101 ns
     - high
     - ``u_stream_out.u_fifo.words[309]$_DFF_P_/CLK``
   * - slow
     - registers without a gate
     - 4.141 ns
     - low
     - ``u_pos.g_read_b.u_read.read_taken$_DFF_PP0_/CLK``
   * - fast
     - combining gate
     - 4.151 ns
     - high
     - ``u_clocks.u_combine.u_cell/Y``
   * - fast
     - SRAM clock pins
     - 4.162 ns
     - low
     - ``u_cal0.u_macro/A_CLK``
   * - fast
     - registers behind a clock gate
     - 4.139 ns
     - high
     - ``u_stream_out.u_fifo.words[289]$_DFF_P_/CLK``
   * - fast
     - registers without a gate
     - 4.150 ns
     - low
     - ``u_fft3.g_read_a.u_read.read_taken$_DFF_PP0_/CLK``

From the target's report::

   [slow] requests 2000, resets 86, low rate entered 568 times and left 568 times at the source
   [slow] shortest pulse 4.1010 ns (high) at u_stream_out.u_fifo.words[309]$_DFF_P_/CLK, 262237.472 ns
   [fast] shortest pulse 4.1390 ns (high) at u_stream_out.u_fifo.words[289]$_DFF_P_/CLK, 262252.977 ns
   [damaged] shortest pulse 3.8880 ns (high) at u_cal0.u_read.read_taken$_DFF_PP0_/CLK: refused, as it must be
   FIGURE min_clk_core_pulse_routed_ns 4.1010
   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open

.. list-table::
   :header-rows: 1

   * - Run
     - What was simulated
     - Slow
     - Fast
   * - earlier rate switch run (README figure)
     - clock unit's netlist alone, no tree or wires
     - 4.160 ns (worst of both corners)
     -
   * - commit 39b9291, 76 pins
     - routed netlist, pins by arrival
     - 4.120 ns
     - 4.146 ns
   * - rate-switch-routed-1, 157 and 154 pins
     - routed netlist, pins by arrival and spread
     - 4.101 ns
     - 4.139 ns
   * - rate-switch-routed-2, all 3,773 sinks
     - routed netlist, every sink
     - 4.101 ns
     - 4.138 ns

The target is met at both corners, at the slow corner by 1 ps, which is the
simulator's time step. Run rate-switch-routed-2 took 23 minutes, the target
without it two. At every pin the shortest pulse equals the first
full-rate phase after reset to 0.1 ps, so no switch or reset made a pulse
shorter than a steady full-rate cycle. The margin is set by duty-cycle
distortion, the open item in ``signoff/pending``: the combining gate's output
is already 36 ps short of the 4.167 ns high phase of ``clk_ref`` at the slow
corner, and the clock gate ahead of the ``u_stream_out`` FIFO words and the
tree below it take another 30 ps. A run with seed 2 gave the same figures on
the 76 pins of commit 39b9291.

Run rate-switch-routed-3 repeated the every-sink run on the release 1.2
layout (closure-4, commit 7964682) with the scripts of commit 2861ec6, whose
``RATE_TIMEOUT_S`` raises the simulator's time-out from 900 s: the first
attempt with 900 s was stopped by it at the slow corner while the cores were
shared with a sign-off run. Every one of the 3,935 sinks was watched
(``make rate-switch-routed RATE_EVERY_SINK=1 RATE_TIMEOUT_S=3600
RATE_ROUTED_THREADS=7``, on the sign-off parasitics of closure-4).

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest pulse
     - Pin
   * - slow
     - 4.131 ns (low phase)
     - ``u_stream_out.u_fifo.u_rd_pointer_sync.stage1[3]`` CLK
   * - fast
     - 4.149 ns (low phase)
     - ``u_stream_out.u_fifo.u_rd_pointer_sync.stage1[3]`` CLK

The target passed at both corners, and its negative run was refused at
3.877 ns. The shortest pulse lies at the same FIFO pointer synchronizer as
in the chosen-pin run of ``make signoff`` (4.131 and 4.149 ns there, at
``stage2[3]``), so the chosen pins did not miss a shorter sink on this
layout.

The negative run raises the rising delay of the wire into one ungated sink by
0.3 ns in a copy of the slow SDF and runs 100 switches. It must fail with the
shortest pulse at that pin. It did, at 3.888 ns, and the target fails if it
does not.

Timing checks
-------------

While the pulses were measured, the clock unit and its reset synchronizer
failed setup only at their first stages (``u_clocks.u_request_ref`` and
``u_resets.u_clock_reset``, 26 times at slow and 9 at fast), and no
pulse-width check failed anywhere. Elsewhere 2,606 setup checks failed at the
slow corner and 745 at the fast one. These are the FIFO pointer and other
synchronizers of the core and the registers downstream of the core reset,
which is asserted at once. A trace of the core reset made once in a copy of
the bench put every failure outside a synchronizer within 20 ns after an
assertion of that reset.

What was not simulated
----------------------

* On-chip variation. The SDF holds one delay an arc, the larger of the
  timer's early and late values without the 5% derates. The derated case is
  the sign-off pulse-width check.
* Crosstalk, jitter and duty-cycle error of ``clk_ref``, which runs at an
  ideal 4.167 ns high and 4.166 ns low.
* The clock gates opening and closing. They were held open, so no pulse
  through a gate that changes state was measured.
* Scan mode and ``clk_scan``, and the ``clk_fab`` tree.
* Data traffic. The core ran idle, apart from its resets.
* Sinks outside the watched pins, in run rate-switch-routed-1. Run
  rate-switch-routed-2 watched all 3,773 sinks at both corners on the same
  layout.
