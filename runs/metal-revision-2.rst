Metal revision 2
================

Metal revision 2 changes the register file's drop accounting on the three
mask sets in metal only: ingest takes no beat in the cycle after a drop,
``DROP_COUNT`` clears on a read and ignores writes, a drop at a full count
sets ``DROP_LOST`` (``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 2), and ``ID`` reads
0x1F90_0102. The plan's section *Spare cells and metal-only changes*,
subsection *Metal revision 2*, gives the cones, the spare map and the
budgets, and the review table's rows M1 to M15 give the cases raised on it.
This record gives the three changed layouts of run revision-2-3 (change
script of commit 9e6cfde), what they were checked with, and what is open.
Release 1.6 rebuilds them from a clean checkout (run record *Release 1.6*).

The three layouts are deterministic: ``ifp_eco`` came out the same file with
7 and 8 threads.

.. list-table:: Layouts
   :header-rows: 1

   * - Level
     - Start (``6_final.def`` MD5)
     - Result (``6_final.def`` MD5)
   * - ``ifp_eco``
     - metal revision 1 on the base, 0b2334bb (base 1351abf1)
     - ff02717f
   * - ``ifp_133_eco``
     - the grade's layout, f9ba1a8d
     - 43352f2f
   * - ``ifp_square_eco``
     - the derivative's layout, 6ae75171
     - 4db34490

Trials
------

Run revision-2-1 took the change script as planned. The three layouts passed
sign-off's logic and timing checks but for ``clocks`` at the grade: the data
module's flop had been moved to the nearest ungated ``clk_fab`` net, 162 um
away, which also fed two buffers of the tree, and sign-off refused the
flop's clock (1.172 ns against a mean of 1.71 ns at the port registers,
0.538 ns from it against a window of 0.5 ns). Run revision-2-2 took the
clock only from nets of the register file's own registers that drive no
tree buffer, and ``clocks`` passed on all three. Run revision-2-3 judged
each candidate net by its sink nearest to the flop (review row M12) and is
the result.

Cells and nets
--------------

Each mask set takes two flops and 21 gates from four modules (make
eco-check: 3 AOI21, 2 flops, 5 INV, 2 MUX2, 5 NAND2, 5 NOR2 and 1 OAI21
used), and keeps 39 modules whole. No base cell moved, and the frozen check
counts no change to the base layers, pins, pin order or outline.

.. list-table:: The change on each mask set (eco logs of revision-2-3)
   :header-rows: 1

   * - 
     - ``ifp``
     - ``ifp_133``
     - ``ifp_square``
   * - Near, data, count and ingest modules
     - spare_42, spare_41, spare_40, spare_24
     - spare_41, spare_42, spare_38, spare_26
     - spare_41, spare_39, spare_36, spare_26
   * - Nets rerouted (ID ties included)
     - 65
     - 64
     - 63
   * - ``IRQ_ENABLE[2]`` flop clock
     - stays on ``clknet_leaf_16__00681_``
     - stays on ``clknet_leaf_25__00681_``
     - stays on ``clknet_leaf_18__00681_``
   * - ``DROP_LOST`` flop clock
     - moved from a ``u_cg_spectral`` leaf to ``clknet_leaf_10__00681_``, 90 um
     - moved from a ``u_ahb.u_read_gate`` leaf to ``clknet_leaf_16__00681_``, 230 um
     - moved from a ``u_ahb.u_band_gate`` leaf to ``clknet_leaf_3__00681_``, 23 um
   * - ``RESET_B`` of the two flops
     - ``fab_rst_n`` leaves 13 and 58 um away
     - 9 and 114 um
     - 83 and 9 um

Timing of the change
--------------------

``make eco-paths`` times the change's endpoints on the changed layout and on
the layout before it, in modes full and low at both corners, with the
sign-off parasitics of each. The "before" layout of ``ifp`` is the base,
from which metal revision 1 differs only in the wiring of the ``ID`` tie
cells. The table gives the least setup slack over modes full and low at the
slow corner and the least hold slack at the fast corner, in ns.

.. list-table:: Worst slack at the change's endpoints
   :header-rows: 1

   * - Endpoint
     - ``ifp`` before / after
     - ``ifp_133`` before / after
     - ``ifp_square`` before / after
   * - ``write_strobe[3]`` (read strobe), setup
     - 1.826 / 1.719
     - 1.954 / 1.678
     - 1.672 / 1.555
   * - ``ahb_hrdata[2]`` (read-back), setup
     - 1.994 / 1.261
     - 2.101 / 1.378
     - 1.822 / 0.874
   * - ``ahb_hrdata[0]``, setup
     - 1.795 / 1.699
     - 2.045 / 2.000
     - 1.688 / 1.587
   * - ``irq``, setup
     - 2.477 / 1.387
     - 2.657 / 1.482
     - 2.346 / 1.692
   * - ``DROP_LOST`` flop, setup
     - new / 1.478
     - new / 1.980
     - new / 1.582
   * - ``IRQ_ENABLE[2]`` flop, setup
     - new / 2.300
     - new / 2.502
     - new / 2.507
   * - ``drop_count[0]``, setup
     - 6.411 / 5.075
     - 6.417 / 5.134
     - 5.475 / 3.996
   * - Ingest and stream FIFO registers, setup
     - 3.265 / 3.268
     - 2.827 / 2.757
     - 3.023 / 3.016
   * - New flops, hold (fast)
     - new / 0.345
     - new / 0.360
     - new / 0.335
   * - Every endpoint, hold (fast)
     - 0.202 / 0.281
     - 0.232 / 0.279
     - 0.220 / 0.215

The worst new path is the read-back into ``ahb_hrdata[2]``, from
``ahb_hwdata[2]`` through ``DROP_LOST``'s next state on ``ifp`` and from the
address decode on ``ifp_square``, where the read-back cells lie about 200 um
from the near module (review row M11). It stays above the block's worst
setup path in mode full (+0.548 ns on ``ifp_square``) and becomes the worst
in mode low.

The new flops capture from the bus, so sign-off holds their clocks within
0.5 ns of the mean arrival at the port registers, and its ``clocks`` check
passes at every ECO level. The register file's own port registers (read
data and write strobes) and the new flops see the clock as follows (mode
full, slow corner, sign-off parasitics, ns):

.. list-table:: Clock at the new flops
   :header-rows: 1

   * - Mask set
     - Register file's port registers
     - ``IRQ_ENABLE[2]`` arrival (slew)
     - ``DROP_LOST`` arrival (slew)
   * - ``ifp``
     - 1.846 to 1.909
     - 1.993 (0.125)
     - 1.541 (0.090)
   * - ``ifp_133``
     - 1.685 to 1.742
     - 1.750 (0.078)
     - 1.735 (0.162)
   * - ``ifp_square``
     - 2.228 to 2.293
     - 2.294 (0.089)
     - 1.712 (0.132)

``DROP_LOST`` comes up to 0.58 ns before the register file's port registers
on ``ifp_square`` and 0.31 ns on ``ifp``, within sign-off's window, which is
taken over every port register of the block. At the grade its clock pin sees
a 0.162 ns slew through the 230 um stub.

Checks
------

Sign-off ran on each layout with ``--record`` (runs revision-2-3-ifp,
-ifp-133 and -ifp-square, from the working tree at 55b280f and its parents,
with the first committed version of the bench patch, 3ad7663, whose new run
fills the count once):

.. list-table:: Sign-off of revision-2-3
   :header-rows: 1

   * - Level
     - Verdict
     - Setup / hold (ns)
     - ``power_mw``
     - Frozen
   * - ``ifp_eco``
     - ``SIGNOFF PASS``, 32 passed
     - +0.677 / +0.027 (base +0.677 / +0.027)
     - 22.464 (base 22.46)
     - 0 cells added, removed, resized or moved; 67 nets rerouted
   * - ``ifp_133_eco``
     - ``SIGNOFF PASS``, 32 passed
     - +0.100 / +0.084 (grade +0.100 / +0.084)
     - 24.617
     - 0 cells; 67 nets rerouted
   * - ``ifp_square_eco``
     - ``SIGNOFF PASS``, 32 passed
     - +0.549 / +0.047 (derivative +0.548 / +0.046)
     - 23.917 (derivative 23.91)
     - 0 cells; 64 nets rerouted

``equiv`` and ``rtl`` compare each routed netlist with metal revision 2's
synthesized netlist and its patched RTL; ``bench``, ``gatesim``,
``coverage`` and ``mutants`` run the patched bench. Sign-off counts a few
more rerouted nets than the eco log, since the router also moved some wires
of untouched neighbours. The sampled mutants of sign-off's ``mutants``
check fell on none of the new lines, so the new logic has a mutant check of
its own below.

The own checks ran on the same layouts (``make signoff-level`` of each ECO
level in the development build, before the --record runs):

.. list-table:: Own checks of revision-2-3
   :header-rows: 1

   * - Check
     - ``ifp_eco``
     - ``ifp_133_eco``
     - ``ifp_square_eco``
   * - Clock tree (``make check-clock``), skew / duty distortion full, low
     - 0.398 ns / 28.2, 20.4 ps (as ``ifp``)
     - 0.452 ns / 31.4, 22.7 ps (as ``ifp_133``)
     - 0.532 ns / 26.2, 33.3 ps (``ifp_square`` 33.4 ps in low)
   * - Insertion delay, latest sink, full / low, slow
     - 2.132 / 2.599 ns
     - 2.136 / 2.601 ns
     - 2.700 / 3.182 ns
   * - Routed rate-switch run, 2,000 switches
     - pass
     - pass
     - pass
   * - Scan shift, 8 chains
     - bit-exact
     - bit-exact
     - bit-exact
   * - Port buffers
     - pass
     - pass
     - pass
   * - Four-state run on the routed netlist, seeds 1 to 3
     - pass
     - pass
     - pass
   * - The change against its start (``make eco-check``)
     - pass, no base cell moved
     - pass
     - pass
   * - The change's endpoints (``make eco-paths``)
     - pass
     - pass
     - pass
   * - Views (LEF and the four timing models against the flat block)
     - pass
     - pass
     - pass

Each own check that the change brought was seen to fail on a bad input: the
four-state run on a netlist whose ``DROP_LOST`` flop had its ``RESET_B`` tied
high (``ahb_hrdata`` unknown at the read of ``IRQ_STATUS``, a planted fault of
each ECO level), ``make eco-paths`` on the start layout, which holds no new
flop, and ``make eco-check`` on a layout with one base cell moved. The views'
repeat check failed in these development runs, because commits between the
two writings changed the stamp line; the views themselves were the same.

``make revision-2-mutants`` plants fifteen mutants of the new logic in copies
of the patched RTL and runs ``test=drop_accounting`` in the simulator. With
the first bench patch, 14 were caught and ``lost_after_read`` (``DROP_LOST``
set by a drop in the cycle after a read of a full count) survived. The run
now fills the count three times and places a drop one edge after and one
edge before such a read, and all 15 are caught (20cc7da).

Bench
-----

The bench patch (``eco/revision_2_bench.patch``) adapts the eleven runs to
revision 2 (clear by a read, three interrupt bits) and adds
``+test=drop_accounting``. On the patched RTL, in the sign-off's bench runs,
all twelve pass. ``drop_accounting`` fills the count with 65,535 real one-beat
malformed tiles, at exactly two core cycles a tile, and in its final form
(20cc7da) fills it three times, simulating 3.53 ms in about 7 s in Verilator
against the 40 s budget (the first form, 3ad7663: once, 1.22 ms, about 2 s).

Before the bench was committed its new run was tried on faults planted by
hand in scratch copies of the patched RTL, and on the base RTL:

.. list-table:: Faults of the revision-2 logic (Verilator, seed 1)
   :header-rows: 1

   * - RTL
     - First check that fails
   * - Base RTL (revision 0)
     - 200 back-to-back one-beat drops: the count reads 0 after the writes
       (a bench without those writes counted 122 of 200 at full rate and
       364 of 600 across the rate switch)
   * - Count not cleared on a read
     - the next read returns 200, expected 0
   * - A write still clears the count
     - reads 0, expected 200
   * - Ingest takes a beat in the cycle after a drop
     - reads 120 of 200
   * - A read misses the drop of its own cycle
     - back-to-back reads give 2, 2, expected 2, 0
   * - ``DROP_LOST`` without its W1C
     - ``IRQ_STATUS`` reads 0x4 after the clear
   * - ``irq`` ignores ``IRQ_ENABLE[2]`` (never or always)
     - ``irq`` low with ``DROP_LOST`` set and enabled, or high with bit 2
       not enabled
   * - The clear beats a ``DROP_LOST`` event in its cycle
     - a drop on the clear's edge leaves ``DROP_LOST`` at 0
   * - A saturated read in a drop's cycle sets no ``DROP_LOST``
     - the drop placed in the read's address phase
   * - ``DROP_LOST`` kept through ``rst_fab_n``
     - ``IRQ_STATUS`` reads 0x4 after ``rst_fab_n``

The last two were caught by a scratch copy of the bench while its first
version stopped earlier, at the check of ``rst_ref_n`` that expected
``DROP_LOST`` cleared (review row M15). That check was corrected to the
interface document, and the committed run reaches both of them. The faults
were run by hand and are not part of the sign-off's planted faults.

Weaknesses of the new run, found by reasoning and not run: it fills the
count once, so a drop one edge before or after a read of 0xFFFF is never
tried, and a fault that set ``DROP_LOST`` for a drop in the read's data phase
would likely survive; it dates drops by the rise of ``irq``, which assumes a
write acts on the edge that ends its data phase; its exact placement of a
drop assumes a zero-delay simulation. In the simulator (as against
Verilator) a ``BENCH FAIL`` still exits 0, as in the base bench, so its log
must be read.

Global-route overflow of the square derivative
----------------------------------------------

The derivative's 1,260 overflows (square-10, release 1.5's layout, which
revision 2 leaves as it is) lie, by ``flow/congestion_regions.py`` on its
global router's congestion report, between FFT2 and FFT3 (614), beside FFT3
(319), beside FFT2 (290), beside FFT0 (29), beside FFT1 (6) and between
FFT1 and FFT3 (2). All but one are vertical. By layer, the router's final
congestion report gives 1,176 on Metal2, 83 on Metal4 and 1 on Metal3. The
detailed router clears them.

Not run or open
---------------

- The new flops are outside the scan chains and not scan-testable.
- ``DROP_LOST``'s clock comes up to 0.58 ns before the register file's port
  registers (``ifp_square``), and on ``ifp_133`` its 230 um stub gives its
  clock pin a 0.162 ns slew, over the 0.15 ns to which the ungated
  ``clk_fab`` tree was sized (review row M13); both are within sign-off's
  limits.
- The read-back detour on ``ifp_square`` stays (review row M11).
