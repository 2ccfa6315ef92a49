Release 1.5
===========

Release 1.5 adds the square derivative ``ifp_square`` to the levels of
release 1.4. It was first recorded at commit 77fb8fb, with two of the
derivative's own checks missed (section *First record, commit 77fb8fb*
below). Both were closed on the derivative's layout of commit 98e7138 (run
square-10, run record *Square derivative*), and release 1.5 is commit
f454288, which carries that layout, its views and its records (run
release-1.5b in the run table; the first record is run release-1.5). It was built
from a clean clone of that commit with ``build/`` a link to an empty
folder, on one machine, in one ``make signoff`` and the release runs that
followed.

make signoff
------------

``make signoff`` ran for 75 minutes 15 seconds: synthesis on CPUs 0-7, then
``ifp`` on 0-7 (8 threads) beside ``ifp_square`` on 8-14 (7 threads), then
``ifp_133`` on 0-7 beside metal revision 1 on 8-14, and exited with 0. The
summary it printed, without the lines of the extraction-only runs
(``SIGNOFF PARTIAL``, one passed)::

   == ifp
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels
   == ifp_square
   SIGNOFF PASS ifp_square: 32 passed; not applicable: frozen, levels
   check-floorplan: the overlapping arrangement was refused, as it must be
   check-floorplan: the turned macro was refused, as it must be
   check-floorplan: the missing spare module was refused, as it must be
   check-port-buffers: the inverter at scan_out[0] was refused, as it must be
   check-clock: the placed design without a tree was refused, as it must be
   check-liberty: the model without the setup arc of ahb_hready was refused, as it must be
   check-lef: the abstract with ahb_haddr[0] moved was refused, as it must be
   == ifp_133
   SIGNOFF PASS ifp_133: 33 passed; not applicable: levels
   (the same seven refusals)
   == ifp_eco
   eco-check: the moved cell was refused, as it must be
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

Every own check of every level passed, each negative run included. On
``ifp_square`` the clock check read skew 0.532 ns and duty-cycle distortion
26.2 and 33.4 ps at the slow corner, and the view check found the models
within 7.3 ps of the flat block, the figures of run square-10.

.. list-table:: Layouts of release 1.5
   :header-rows: 1

   * - Level
     - ``6_final.def`` MD5
     - Same as
   * - ``ifp``
     - 1351abf13a8e380f39c50e6f1c36986c
     - release 1.4 (and 1.3)
   * - ``ifp_133``
     - f9ba1a8d0837589a83769d85a5843d58
     - release 1.4
   * - ``ifp_eco``
     - 0b2334bb2829805f83a20f1b5c9d30fb
     - release 1.4
   * - ``ifp_square``
     - 6ae7517133258e3236e17dce660c3815
     - run square-10

Views. The views that ``make signoff`` built (``build/views``,
``build/views_133`` and ``build/views_square``) are byte for byte the
committed LEF and four timing models of each level and the derivative's
pin order (``cmp`` on all 16 files), and each sign-off run proved them by
``[[rebuilt]]``.

Release runs
------------

The release runs followed in the same build, on the same CPU sets, ``ifp``
beside ``ifp_square``, then ``ifp_133`` beside ``make eco`` and the metal
revision:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/ifp.toml --release``
     - ``SIGNOFF PASS ifp: 32 passed``, all 8 planted faults caught
   * - ``signoff run signoff/ifp_square.toml --release``
     - ``SIGNOFF PASS ifp_square: 32 passed``, all 7 planted faults caught
   * - ``signoff run signoff/ifp_133.toml --release``
     - ``SIGNOFF PASS ifp_133: 33 passed``, all 7 planted faults caught
   * - ``make eco``, then ``signoff run signoff/ifp_eco.toml --release``
     - ``make eco`` gave the same metal revision (``6_final.def`` MD5
       0b2334bb) and its check refused the moved cell;
       ``SIGNOFF PASS ifp_eco: 32 passed``, its planted fault caught

The four runs took 33 minutes, two at a time (07:25 to 07:58 by the
machine's clock). The derivative's faults ``slow_clock_branch`` and
``model_without_arc``, which failed at the first record because their
checks failed on the clean layout, are caught.

CI
--

``.ci/run`` on a clean clone of f454288 with ``HOME`` unset passed in
9 minutes 53 seconds, at low priority beside ``make signoff`` of this
release. Its steps, from the log::

   ci: model-test took 1 s
   ci: cases-check took 3 s
   ci: four-state took 7 s
   ci: rate-switch took 6 s
   ci: unit-benches took 0 s
   ci: planted-mutants took 22 s
   ci: proofs took 9 s
   ci: synthesis and placement of ifp took 51 s
   ci: constraints of ifp took 1 s
   ci: floorplan check of ifp took 6 s
   ci: equivalence took 11 s
   ci: early sign-off of ifp took 72 s
   ci: placement of ifp_133 took 48 s
   ci: floorplan check of ifp_133 took 8 s
   ci: function checks took 207 s
   ci: early sign-off of ifp_133 took 76 s
   ci: placement of ifp_square took 81 s
   ci: floorplan check of ifp_square took 6 s
   ci: early sign-off of ifp_square took 100 s
   ci: synthesis and early sign-off of ifp_eco took 129 s

First record, commit 77fb8fb
----------------------------

The first record was built from a clean clone of 77fb8fb in the same way.

make signoff at 77fb8fb
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran for 85 minutes 54 seconds: synthesis on CPUs 0-7, then
``ifp`` on 0-7 (8 threads) beside ``ifp_square`` on 8-14 (7 threads), then
``ifp_133`` on 0-7 beside metal revision 1 on 8-14. The summary it printed::

   == ifp
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels
   == ifp_square
   SIGNOFF PASS ifp_square: 32 passed; not applicable: frozen, levels
   make[2]: *** [flow/flow.mk:112: check-clock] Error 1
   make[2]: *** [Makefile:271: check-liberty] Error 1
   == ifp_133
   SIGNOFF PASS ifp_133: 33 passed; not applicable: levels
   == ifp_eco
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

Every own check of ``ifp`` and ``ifp_133`` passed, each negative run
included (four-state, rate switch, unit benches, planted mutants, the proof,
the routed rate switches, scan shift, floorplan, port buffers, clock,
power ratio, views). On ``ifp_square`` every own check passed but two,
which are listed as pending:

- ``make check-clock LEVEL=ifp_square``: ``clk_core`` skew with the SRAM
  clock pins 0.668 ns at the slow corner, against 0.6 ns.
- ``make check-liberty LEVEL=ifp_square``: in mode ``low`` at the slow
  corner the model gives ``scan_out[5]`` 11.9 ps less setup slack than the
  flat block, against the check's tolerance of 10 ps.

The target therefore exited with 1, and the derivative is not signed off.

.. list-table:: Layouts of release 1.5
   :header-rows: 1

   * - Level
     - ``6_final.def`` MD5
     - Same as
   * - ``ifp``
     - 1351abf13a8e380f39c50e6f1c36986c
     - release 1.4 (and 1.3)
   * - ``ifp_133``
     - f9ba1a8d0837589a83769d85a5843d58
     - release 1.4
   * - ``ifp_eco``
     - 0b2334bb2829805f83a20f1b5c9d30fb
     - release 1.4
   * - ``ifp_square``
     - 8226be1e0ef2b3e7dd66a179b4d95d49
     - run square-5

Views. The views that ``make signoff`` built (``build/views``,
``build/views_133`` and ``build/views_square``) are byte for byte the
committed LEF and four timing models of each level (``cmp`` on all 15
files), and each sign-off run proved them by ``[[rebuilt]]``.

Release runs at 77fb8fb
~~~~~~~~~~~~~~~~~~~~~~~

The release runs followed in the same build, on the same CPU sets:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/ifp.toml --release``
     - ``SIGNOFF PASS ifp: 32 passed``, all 8 planted faults caught
   * - ``signoff run signoff/ifp_133.toml --release``
     - ``SIGNOFF PASS ifp_133: 33 passed``, all 7 planted faults caught
   * - ``signoff run signoff/ifp_eco.toml --release``, on the metal
       revision that ``make signoff`` had just made with ``make eco``
     - ``SIGNOFF PASS ifp_eco: 32 passed``
   * - ``signoff run signoff/ifp_square.toml --release``
     - ``SIGNOFF FAIL ifp_square: 31 passed; failed: faults``

The derivative's release run fails on two of its seven planted faults, and
for the reason that is already pending, not for a new one::

   ERROR faults       5 of 7 items passed, 198 s
           error slow_clock_branch: the command fails without the fault: make: *** [flow/flow.mk:112: check-clock] Error 1
           error model_without_arc: the command fails without the fault: make: *** [Makefile:271: check-liberty] Error 1

A fault is judged by its check failing with the fault and passing without
it, and ``make check-clock`` and ``make check-liberty`` already fail on the
derivative's clean layout (skew 0.668 ns, ``scan_out[5]`` 11.9 ps). The
other five faults were caught. ``make eco`` was not run a second time
before the metal revision's release run.

CI at 77fb8fb
~~~~~~~~~~~~~

``.ci/run`` on a clean clone of 6d0e156 with ``HOME`` unset passed in
8 minutes 57 seconds, beside a sign-off run of the derivative and at low
priority. The commits after it change documents and the pending list only.
Its steps, from the log::

   ci: synthesis and placement of ifp took 58 s
   ci: constraints of ifp took 2 s
   ci: floorplan check of ifp took 9 s
   ci: model-test took 3 s
   ci: cases-check took 2 s
   ci: four-state took 9 s
   ci: rate-switch took 5 s
   ci: unit-benches took 0 s
   ci: planted-mutants took 27 s
   ci: proofs took 35 s
   ci: equivalence took 19 s
   ci: early sign-off of ifp took 96 s
   ci: function checks took 221 s
   ci: placement of ifp_133 took 44 s
   ci: floorplan check of ifp_133 took 8 s
   ci: early sign-off of ifp_133 took 78 s
   ci: placement of ifp_square took 50 s
   ci: floorplan check of ifp_square took 9 s
   ci: early sign-off of ifp_square took 95 s
   ci: synthesis and early sign-off of ifp_eco took 64 s

What was open at 77fb8fb
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's skew and its one model port were pending (run record
*Square derivative*), and so was the global-route overflow in the gap between
FFT2 and FFT3, which the detailed router clears. The 133 MHz grade still
holds 3.69 ns for the minimum pulse instead of the requirements' 4.1 ns. No
metal-only change was made on the grade or the derivative.

What is open
------------

At f454288 every level is signed off with ``--release`` and every own check
passes. Open are the global-route overflow in the derivative's FFT gap
(1,260 on square-10), which the detailed router clears, the 133 MHz grade's
3.69 ns minimum pulse instead of the requirements' 4.1 ns, and a metal-only
change on the grade or the derivative, which is not part of 1.5.
