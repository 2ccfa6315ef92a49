Release 1.4
===========

Release 1.4 is commit 4df86b9. It adds the 133 MHz speed grade ``ifp_133``
beside the 120 MHz level ``ifp`` and its metal revision ``ifp_eco``, which
are the layout of release 1.3, unchanged. The grade's layout is that of run
grade-try-2 and its views are committed in ``views/ifp_133``. Nothing is
pending in the sign-off configurations. The requirements' 4.1 ns minimum
pulse is not met at the grade, which holds 3.69 ns (README, *Open at 1.4*).

Every run below was made in a clean clone of 4df86b9 whose ``build/`` was
a link to an empty folder, with the locked limits beside the clone. Nothing
was reused from another build.

``make signoff`` (release-1.4)
------------------------------

One synthesis, then the two grades side by side (eight threads on CPUs 0 to
7 and 7 to 14), then the metal revision on CPUs 0 to 6. The make exited 0.
The base rebuilt as the same ``6_final.def`` as release 1.3 (MD5
1351abf13a8e380f39c50e6f1c36986c) and the grade as that of grade-try-2 (MD5
f9ba1a8d0837589a83769d85a5843d58)::

   == 120
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels
   == 133
   SIGNOFF PASS ifp_133: 33 passed; not applicable: levels
   == eco
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

Each run proved the committed views equal to the ones just built (the
rebuilt check: five views at ``ifp``, five at ``ifp_133``), and its record
check passed against ``runs/signoff.csv``. Excerpt of the grade's run::

   PASS  frozen       3 of 3 items passed, 196 s
   PASS  slack        63 of 63 items passed, 244 s
   PASS  power        4 of 4 items passed, 516 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  faults       4 of 4 items passed, 55 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=24.605 period_ns=7.5 setup_slack_ns=0.1003 hold_slack_ns=0.084167 ... max_delays_ns=7.5

and of the base's: ``power_mw=22.457 period_ns=8.333
setup_slack_ns=0.67709 hold_slack_ns=0.027384``, the figures of release 1.3.

Every own check passed at each grade's own figures::

   FOUR-STATE PASS: RTL and netlist without delays, seeds 1 2 3
   UNIT-BENCHES PASS
   PLANTED-MUTANTS PASS
   PROOF PASS: commit_at_header changes no output of ingest or the buffer sets
   120: [slow] shortest pulse 4.1400 ns (high), [fast] 4.1470 ns (low); RATE-SWITCH-ROUTED PASS
   133: [slow] shortest pulse 3.7190 ns (low), [fast] 3.7300 ns (low); RATE-SWITCH-ROUTED PASS
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns (both grades)
   check_layout: all passed (both grades; 43 modules, utilization 52.9% at the grade)
   port buffers: 86 of 86 within 80 um, farthest 59.7 um (120) and 74.1 um (133)
   clock: full slow ... skew 0.398 ns, duty distortion 28.2 ps (120); 0.452 ns, 31.4 ps (133)
   POWER-RATIO PASS: idle at 13.95% (120) and 13.24% (133) of full load, limit 15%
   liberty check: PASS at every mode and corner, lef check: PASS, check-repeat (both grades)

Each of these checks also refused its damaged input in the same run.

``make views``
--------------

``make views`` and ``make views GRADE=133``, each into a folder of its own
and on two threads, wrote the LEF and the four timing models of each grade
again from the release build. All ten files are byte for byte the ones
committed in ``views/`` and ``views/ifp_133/`` (``cmp``).

``--release`` runs
------------------

After ``make signoff``, in the same clone: ``signoff run signoff/ifp_133.toml
--release`` (CPUs 7 to 14, run release-1.4-133), then ``signoff run
signoff/ifp.toml --release`` (CPUs 7 to 14, run release-1.4-120) while
``make eco`` and ``signoff run signoff/ifp_eco.toml --release`` ran on CPUs
0 to 6 (run release-1.4-eco)::

   PASS  faults       7 of 7 items passed, 402 s
   SIGNOFF PASS ifp_133: 33 passed; not applicable: levels
   PASS  faults       8 of 8 items passed, 440 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels
   PASS  frozen       4 of 4 items passed, 271 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

Every planted fault was caught: seven at the grade (at its own paths and
its 3.69 ns pulse limit) and eight at the base. The grade's frozen check
held its pins, pin order and outline to the 120 MHz ``6_final.def``, and
that of the metal revision its base layers too.

What was not run
----------------

A metal-only change on the grade was not made, and is not part of this
release. The release runs were made on one machine. ``.ci/run`` passed on a
clean clone of eb01589 (the release commit with documents only added) with
``HOME`` unset, in 17 minutes at low priority beside ``make signoff``.

From the README
---------------

Release 1.4 is signed off at both grades. The committed views name the last
commit that changed the layout's sources (974e2ab); those of the 120 MHz
level differ from the views of release 1.3 in that line only.

What the release closed: the grade is laid out and signed off
(``SIGNOFF PASS ifp_133``, run grade-record-1) with every own check at its
own figures: the routed 2,000-switch run at 3.69 ns, insertion delay,
skew, duty-cycle distortion, the idle ratio, port buffers, scan shift and
the floorplan check. The POS read, 0.131 ns short on the 1.3 layout at 7.5 ns, closes by
moving the clock gate of its read port ahead of its leaf buffer
(+0.113 ns). The duty-cycle stage now sizes the delay chains of a tree that
misses its target, and port buffers that legalization carries away go back
to their pins. Both grades read one set of constraints with the period as a
variable, and the 120 MHz level gives exactly its old figures and the same
``6_final.def`` as release 1.3. ``make signoff`` builds and signs off
``ifp``, ``ifp_133`` and ``ifp_eco``. The plan's section *The 133 MHz speed
grade* was reviewed; its findings and those of reading release 1.3 are in
the design review (sections *Review of the 133 MHz speed grade* and *Found
in reading release 1.3*). The SRAM macros' power has an upper bound beside
the timer's at both grades (integration notes, section *Power budget*).

The grade's other figures, from run grade-try-2, which the README's table
of the grade leaves out since they pass as at ``ifp``: throughput 2,367
core cycles an interferogram (``test=workload``, limit 2,400), and the
bench and gate-level runs pass (bit-exact); the frozen check passes against
the 120 MHz ``6_final.def``, and the abstract has the same size and pin
shapes (outline, pins and pin order as the 120 MHz layout); utilization
52.9% with the spare cells (limit 53%, 50 to 56), 43 modules, floorplan
check passing; the sign-off IR drop (3% per rail), routing (Metal1 to
Metal5), DRC, LVS and antenna checks pass; 8 chains shift bit-exact in the
routed netlist; the LEF and Liberty checks pass at the 10 ps tolerance.
