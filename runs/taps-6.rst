Six resampler taps
==================

We took the resampler from four taps to six, the tap count that brings the
block nearest the planned 33,000 cells. The runs below were made on commit
5a02a67 (synthesis on 26433e5, which has the same RTL): the model tests and
both vector checks, the sign-off command's design and bench groups,
synthesis, placement, the floorplan and constraint checks, the early sign-off
run and the equivalence job, then the clock tree, routing and GDS
(``make finish``) and the sign-off command's slack and electrical groups on
the routed layout. For a comparison on the same scripts we also took the
current RTL with ``TAPS`` set to 4 by a parameter override through the same
steps, in a work folder of its own.

Rounding of the weights
-----------------------

Rounded one by one, the Lagrange weights of 12 of the 32 six-tap phases (and
8 five-tap phases) added up to 16,383 or 16,385. A constant input then moved
through the resampler, by 2 LSB at a level of 32767 in a phase that adds up
to 16,383. The model now rounds each weight half away from zero and gives the
residual of the phase to its largest weight, the lowest tap on a tie, as the
plan's resampler section states. The residual is never more than 1, and no
phase with a residual has a tie. The two- to four-tap tables did not change,
so the four-tap vectors stayed as they were. The new model tests (phase sums,
a flat input on three grids at five levels, and a flat tile through the
whole chain, at every ``TAPS`` from 2 to 6) failed at five and six taps when
run against the model of the previous commit::

   E       assert [16383, 16384, 16385] == [16384]
   E               AssertionError: taps 6, grid every phase, level 32767: moved by [-2]
   E           AssertionError: taps 6, pixel 2 at level 32767: bins [81] differ
   6 failed, 15 passed, 10 deselected

The interpolation error test failed once on a six-tap table made of the
four-tap weights with a zero tap on each side (``assert (4.624541579529067 <
4.624541579529067)``). Its figures are in the plan's resampler section.

Testbench
---------

``signoff run signoff/ifp.toml --only design,bench -j 4`` at six taps::

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        15 of 16 items passed, 24 s
           fail run/test=grids: BENCH FAIL bench: resampler weights of phase 2 add up to 16383 (test grids, seed 1, 27305.703 ns)
   figures: ... bench_core_cycles_per_interferogram=2367 ...

The regenerated vectors pass in every other run. The grids run fails before
it sends a tile, in the testbench's own check of the weights, which rounds
each weight alone and so still follows the old rule. That check must apply
the plan's residual rule before the run can pass, and it stands in
``signoff/pending`` until then. To see whether anything else stood in the
way, we ran a copy of the testbench with that one call left out, outside the
repository, in the simulator (seed 1). Its flat tiles on each of the four
grids came out as expected::

   grids: 8085 frame beats sent, 3584 spectrum beats checked, 888974 ns
   BENCH PASS

The throughput stays at 2,367 core cycles an interferogram, because the FFT
sets the rate (nine passes of 263 cycles) and a resampled pixel takes far
less. The resampler's own cycles a pixel were not measured at six taps.

Outline
-------

The floorplan generator sized the die from the netlist's cell area, so the
six-tap netlist would have moved it to 2313.60 x 1542.24 um (3,568,128 um²),
outside the specification's die area of 3,510,000 to 3,516,000 um². Nothing
else held the outline, and the floorplan check does not look at the die. The
generator now keeps the frozen die of 2296.32 x 1530.90 um, and the cell area
sets only the expected utilization, 53.9% at six taps against 53.1% at four.
With the four-tap netlist it writes the same files as before.

Results
-------

The first column holds the recorded four-tap figures of the trial netlist
record and the run table, the second the four-tap rerun on the current
scripts, and the third the six-tap run. Setup slack is at the slow corner in
mode ``full`` from the flow's placement report. Utilization is the detailed
placer's, with the floorplan check's own figure in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TAPS`` 4, recorded
     - ``TAPS`` 4, rerun
     - ``TAPS`` 6
   * - Cells after synthesis
     - 31,087 (9049bd1)
     - 31,087
     - 33,011
   * - Registers
     - 4,569 (eb77334)
     - 4,578
     - 4,702
   * - Standard-cell area after synthesis
     - 0.473 mm²
     - 0.473 mm²
     - 0.496 mm²
   * - Resampler, hierarchy kept
     - 6,452 (eb77334)
     - 7,084
     - 8,983
   * - All cells, hierarchy kept
     - 34,756 (eb77334, sum of its unit table)
     - 32,100
     - 34,058
   * - Die (um)
     - 2296.32 x 1530.90
     - 2296.32 x 1530.90
     - 2296.32 x 1530.90
   * - Utilization after detailed placement
     - 51%
     - 52.4% (51.6%)
     - 53.1% (52.4%)
   * - Scan chains
     - 8 of 569 to 571 flops
     - 8 of 568 to 572 flops
     - 8 of 585 to 587 flops
   * - Worst setup slack at placement
     - +0.45 ns (TW read)
     - +0.40 ns (``rst_fab_n`` recovery into ``u_ahb``)
     - +0.41 ns (``rst_fab_n`` recovery into ``u_ahb``)
   * - Worst setup slack into ``u_resampler``
     - not recorded
     - +1.062 ns
     - +0.995 ns
   * - Throughput (core cycles an interferogram)
     - 2,367
     - not run
     - 2,367

The per-unit counts come from a run of the synthesis script that kept every
module's hierarchy, made outside the repository. Such a run counts about
1,000 cells more than the flat one, so its figures compare units, not totals.
The recorded unit figures are from the first integrated RTL, before the clock
gates replaced the enable multiplexers of the gated registers, so its total
and its stream units differ from today's. Six taps add 1,924 cells and 124
registers (the two extra window samples, their multiplier inputs and the two
extra products), and the resampler unit grows by 1,899, of which 120 are in
its coefficient table (214 cells at four taps, 334 at six).

The multiply-accumulate stages of the resampler, from a timing script on the
placed DEF with the placement's constraints and wire estimate (slow corner,
not committed), whose figure into the products matches the flow's own
report:

.. list-table::
   :header-rows: 1

   * - Stage (into)
     - ``TAPS`` 4 (ns)
     - ``TAPS`` 6 (ns)
   * - ``products``: coefficient table and multiply
     - +1.062
     - +0.995
   * - ``sum``: add of all products
     - +1.576
     - +1.220
   * - ``out_data``: round and saturate
     - +3.123
     - +4.525

The worst six-tap product path runs from ``mul_phase[1]`` through the
coefficient table and the multiplier of tap 2 to ``products[89]`` and arrives
at 6.742 ns against 7.737 ns required. The sum path runs from ``products[63]``
to ``sum[16]`` and arrives at 6.506 ns. Both leave about 1 ns of the 8.333 ns
period before the clock tree and routing, and the block's worst path at
placement is the recovery check from ``rst_fab_n`` into the register file, as
in the four-tap rerun. The floorplan check passed (utilization, macros, halos,
pins, layers, eight chains, 63 clock gates and 4,683 scan flops on
``scan_en``) and refused the copy with TW turned, every mode's constraints
matched the placed design, the early sign-off run gave ``SIGNOFF PARTIAL``
with its three checks passed, and the equivalence job proved the placed
netlist equal to the RTL::

   Verdict: EQUIVALENT (exit 0)

Routed layout
-------------

The six-tap layout routed with no router markers and closes setup and hold in
modes ``full`` and ``low``, but misses in ``shift`` at the slow corner. The
sign-off command's slack and electrical groups (``--only slack,electrical``)::

   PASS  electrical   28 of 28 items passed, 119 s
   FAIL  slack        61 of 63 items passed, 119 s
           fail recovery/shift/slow_1p08V_125C: -0.80868 ns (at least 0), rst_ref_n to u_ct1.u_read.rdata[55]$_DFF_PP0_/RESET_B; 228 of 2657 endpoints miss, by 65.98 ns in all
           fail setup/shift/slow_1p08V_125C: -0.32479 ns (at least 0), rst_ref_n to u_resets.u_core_to_fab.stage1$_DFF_PP0_/D; 1 of 14793 endpoints miss, by 0.3248 ns in all

The same groups on the four-tap rerun passed all 63 items, with +0.277 ns of
setup in ``shift`` at the slow corner on the same kind of path and +0.004 ns
of hold, as runs final-3 and final-4 gave. Both misses are paths from the
``rst_ref_n`` pin, which in test mode feeds every core reset through the reset
multiplexer and is bounded at one ``clk_ref`` period. The layout flow times
only mode ``full``, where that multiplexer takes the synchronized reset, so
nothing builds a tree for the pin's path in ``shift``, and repair leaves it as
a chain of single buffers. At six taps the pin reaches the multiplexer after
15 buffers (2.64 ns, against 1.75 ns at four taps) and the synchronizer
``u_resets.u_core_to_fab.stage1`` after 34 more (8.32 ns, against 3.79 ns), so
the chain, not the resampler, sets the miss. The figures behind the
multiplexer come from a timing script on the routed DEF with the sign-off
run's parasitics and mode ``shift`` constraints, not committed, which gives
the sign-off command's slack on both paths. A fix needs a buffer tree for the
reset behind the multiplexer, or the ``shift`` bound in the flow's own repair,
and was not tried. Both items stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Routed figure
     - ``TAPS`` 4, rerun
     - ``TAPS`` 6
   * - Setup, ``full``, slow (ns)
     - +0.722
     - +0.682
   * - Setup, ``low``, slow (ns)
     - +1.548
     - +1.663
   * - Setup and recovery, ``shift``, slow (ns)
     - +0.277
     - -0.809
   * - Hold, worst of all modes, fast (ns)
     - +0.004 (``shift``)
     - +0.033 (``shift``)
   * - Global routing overflow, congestion report total
     - 2
     - 3
   * - Router markers
     - 0
     - 0
   * - Standard-cell area, routed
     - 617,447 um² (53%)
     - 643,667 um² (53%)

Not run
-------

DRC, LVS, IR drop and the rest of the full sign-off were not run at six
taps, nor coverage, mutants, the gate-level runs, the four-state,
rate-switch, scan-shift, clock and power checks. Every sign-off figure in the
README other than the ones above is still the four-tap layout's. The grids
run of the bench fails as described until the testbench's weight check
follows the new rule. The per-unit script and the timing scripts are not
part of the repository.
