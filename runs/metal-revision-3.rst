Metal revision 3
================

Metal revision 3 asserts the core reset on a ``clk_core`` edge and takes the
clears off the registers that hold a twiddle request on its way to the
memory, on the three mask sets in metal only, so that a reset never damages
a twiddle other than the one being written. ``ID`` reads 0x1F90_0103. The
plan's section *Metal revision 3* gives the cause, the change and the paths
from a reset to each memory, and the review table's rows M16 to M28 give
the cases raised on it. This record gives the trials, the three changed
layouts of run revision-3-4 (change script of commit ecb779d), what they
were checked with, and what is open. Release 1.7 rebuilds them from a clean
checkout (run record *Release 1.7*).

The cause showed in an RTL run that swept ``rst_ref_n`` across twiddle
writes: ``core_rst_n`` fell 8.24 ns after the edge that set ``access`` for a
write of ``TWIDDLE[197]``, 0.09 ns before the memory's write edge, and
cleared ``access``, ``access_write``, ``access_addr`` and ``access_wdata``
inside the memory's setup window.

.. list-table:: Layouts (run revision-3-4)
   :header-rows: 1

   * - Level
     - Start: revision 2 (``6_final.def`` MD5)
     - Result (``6_final.def`` MD5)
   * - ``ifp_eco``
     - ff02717f
     - 65f34ea3
   * - ``ifp_133_eco``
     - 43352f2f
     - 40215917
   * - ``ifp_square_eco``
     - 4db34490
     - abe10bbc

Trials
------

Run revision-3-1 changed only the core reset synchronizer (three pins and
the ``ID`` tie). A development sign-off of ``ifp_eco`` passed every check it
reached (28, among them ``rtl``, ``equiv``, ``crossings``, ``slack``,
``clocks``, ``lvs`` and ``bench``) before it was stopped; ``rebuilt`` failed
because the views were not yet written. The first version of the unit bench,
with a model of the register file's half of the bridge, failed on it with
``rst_fab_n`` alone: 107 requests that the core took while the fabric reset
was clearing the held request, the nearest 0.041 ns before the capture edge
(review row M18).

Run revision-3-2 also took the clears off the held request's 41 registers.
Development sign-offs of ``ifp_eco`` and ``ifp_square_eco`` passed 30 checks
each and failed ``rebuilt`` (views not written), ``faults`` (the copy in
which ``eco-check`` runs lacked revision 2's DEF, which it compared with)
and ``record`` (excepted endpoints 10,482 against 10,490). An independent
review timed the core reset through the clears on the three layouts and
found ``ifp_square``'s twiddle ``A_WEN`` 0.46 ns late at the slow corner
through ``access_write`` (row M21), several scratch memories reached after
the next edge's setup time (row M20), and the gaps in the path check (rows
M22 to M24).

Run revision-3-3 also took the clears off the bridge's ``access_write``,
``access_addr`` and ``access_wdata``, compared ``eco-check`` with the start
that sign-off freezes, timed the port clock gate, bounded the two
crossings' skew and made the refusal name ``rst_fab_n``. ``make
reset-paths`` passed on the three layouts (layouts 718a3944, 54ab71f0 and
b6b7c96c). The release run on them (release-1.7a, commit 741b9f4) gave
``SIGNOFF PASS`` at ``ifp_eco`` and ``ifp_square_eco`` and refused
``ifp_133_eco`` on ``electrical``: the change script had taken the
constant for seven of ``u_twiddle.access_addr``'s clears from a NOR2
774 um away (0.219 pF), and their slew was 2.79 ns against 2.507 ns
(review row M29).

Run revision-3-4 keeps every pin within 400 um of its constant and each
net within a box of 450 um half perimeter, takes NAND2 cells with a low
input as constants too, and serves the scarcest pins first. The largest
constant net is now 0.118 pF (``ifp``, a NOR2; 0.098 pF at ``ifp_133``,
0.085 pF at ``ifp_square``), and it is the result.

The change on each mask set
---------------------------

No spare module loses a flop. The constants come from free spare INV,
NOR2 and NAND2 cells whose tied inputs give a high output, each driving at
most 8 clears within 400 um. Where a leaf of the fabric reset tree feeds
only held request registers, its buffer's input moves instead (``ifp``: two
leaves of 5, ``ifp_133``: 6 and 8, ``ifp_square``: none). The script ends
with its own check, which printed "the stages sample the clear, 84 clears
are high, ID reads 3" on each mask set.

.. list-table:: The change (eco logs of revision-3-4)
   :header-rows: 1

   * -
     - ``ifp``
     - ``ifp_133``
     - ``ifp_square``
   * - Pins moved (``ID`` tie included)
     - 78
     - 74
     - 86
   * - Nets routed again
     - 43
     - 40
     - 43
   * - Spare cells used as constants
     - 11, in modules 41, 42, 40, 39, 27 and 14
     - 10, in modules 41, 38, 42, 40, 24 and 26
     - 11, in modules 39, 36, 37, 35 and 25
   * - Farthest pin from its constant
     - 394 um (``spare_39_inv_1``)
     - 356 um (``spare_40_nor2_0``)
     - 366 um (``spare_36_nor2_1``)
   * - Largest constant net (slow extraction)
     - 0.118 pF (``spare_27_nor2_0``)
     - 0.098 pF (``spare_38_inv_1``)
     - 0.085 pF (``spare_37_inv_1``)
   * - Router's DRC after the change
     - 0
     - 0
     - 0

Only one or two spare modules lie near the register file, so the last
constants come from modules up to 400 um away.

Core reset into the memories
----------------------------

``make reset-paths`` on the sign-off extraction of revision-3-4, with the
clear arcs enabled. The twiddle memory's figures are the worst over its
pins and its port clock gate enable; the scratch memories are listed where
they are reached after the next edge's setup time, which only mode full at
the slow corner shows.

.. list-table::
   :header-rows: 1

   * -
     - ``ifp``
     - ``ifp_133``
     - ``ifp_square``
   * - Twiddle, setup, full, slow (ns)
     - +2.844
     - +1.001
     - +1.651
   * - Twiddle, setup, low, slow (ns)
     - +10.927
     - +8.276
     - +9.734
   * - Twiddle, hold, fast (ns)
     - +1.224
     - +1.375
     - +1.179
   * - Core reset's crossing after the request toggle's, slow, from
       ``core_hold`` / from ``rst_fab_n`` (ns, limit half a ``clk_ref``
       period)
     - 0.512 / 0.498
     - 0.363 / 1.136
     - 1.137 / 2.418
   * - Scratch memories late, full, slow (ns)
     - CT1 -1.404, CT0 -0.714, FFT2 -0.452, CAL1 -0.437, FFT0 -0.058
     - FFT0 -2.101, FFT2 -2.064, FFT3 -1.389, FFT1 -0.954, CT1 -0.182,
       CAL1 -0.005
     - CT1 -1.676, FFT0 -1.432, FFT2 -1.367, FFT1 -0.692, FFT3 -0.649,
       CAL0 -0.520, CT0 -0.457, CAL1 -0.135
   * - Run on the mask set's own layout
     - refused: paths from ``rst_fab_n`` (clk_fab) through the core reset
       and through the held request's clear
     - refused, the same
     - refused, the same

The core reset tree was built by repair for the release and reaches the
core's registers 4.9 to 7.7 ns after the edge at the slow corner on
``ifp_square`` (``u_fft.tw_addr`` at 4.9 ns, ``u_twiddle.access`` at 6.0 ns,
``u_twiddle.request_taken`` at 7.6 ns). That is why only ``access`` and the
FFT's read registers may carry the reset into the twiddle memory.

Bench
-----

``make twiddle-reset`` (seed 1): on revision 3's RTL 890 resets (full rate
144 from ``rst_ref_n`` and 150 from ``rst_fab_n``, low rate 307 and 289),
227,840 reads, no memory pin change off a ``clk_core`` edge, no held request
change at the capture, no table error. On the RTL before the mend it fails
with 1,079 memory pin changes off the edges. The reset fell in every
``clk_core`` cycle from the toggle to the answer, nine at full rate and
seven at low rate. Seed 2 gave the same verdicts. Weaknesses, listed in
review row M25: the memory model writes only on the edge, so the RTL before
the mend fails on the pin check alone and never shows a damaged row; there
is no metastability, no reset during a rate switch, no case with both pins
together and no random start state; the FFT is a model; and OKAY answers are
few (5 to 22 per case).

Sign-off and own checks
-----------------------

Release 1.7 signed the three layouts of revision-3-4 off with ``--release``
(run record *Release 1.7*): ``SIGNOFF PASS`` at ``ifp_eco``,
``ifp_133_eco`` and ``ifp_square_eco``, 33 passed each, with both planted
faults caught at each (a moved base cell, and a revision 2 flop whose
``RESET_B`` is tied high), the frozen check counting no change to the base
layers, pins, pin order or outline, ``electrical`` passing, and the views
equal to the committed ones. Block setup and hold are those of the mask
sets (+0.677 / +0.027 ns, +0.100 / +0.084 ns, +0.549 / +0.047 ns). Every
own check passed: ``make eco-check`` (against the start that sign-off
freezes), ``make eco-paths`` (revision 2's endpoints), ``make
reset-paths`` (table above), ``make four-state-routed`` with revision 3
(three seeds), the rate switch on the routed netlist, the scan shift, the
port buffers, the clock check and the views; at ``ifp_eco`` also ``make
twiddle-reset`` and revision 2's 15 mutants, 15 caught.

Not run or left alone
---------------------

- The bench runs in the simulator only, not in Verilator, and is not part
  of sign-off's ``bench``; it runs in CI and as an own check of
  ``ifp_eco``.
- The scratch memories' late clears are left (row M20).
- The synchronizer's two stages and the 82 registers without a clear stay
  in the scan chains; test mode takes the core reset from ``rst_ref_n`` as
  before, and ``make scan-shift`` ran on each layout (sign-off and own
  checks above).
- Revision 2 alone is no longer signed off; its layouts are the same files
  as release 1.6's (ff02717f, 43352f2f and 4db34490).
