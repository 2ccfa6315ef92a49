Release 1.2
===========

Release 1.2 is commit e217cf1 (tag ``v1.2``). It adds the spare modules,
the metal revision field and the metal-only change stage to the layout of
run closure-4. Its hand-off views are those of the base, metal revision 0.
Metal revision 1 is a signed-off rehearsal of a metal respin on the same
base layers, not a second hand-off.

Two clean clones of e217cf1, each with an empty ``build/`` and the locked
limits beside it, ran the release. Clone A ran the base on eight threads
pinned to CPUs 0 to 7. Clone B rebuilt the base layout on eight threads
pinned to CPUs 7 to 14, then made metal revision 1 and signed it off. Both
base layouts and both revision-1 layouts are the same files as those of
closure-4 (``6_final.def`` of the base 363256ce…, of revision 1 c9c8f9e4…,
by MD5).

The base: ``make signoff``
--------------------------

Clone A's ``make signoff`` took a clean clone of commit 6c5eb74, which
differs from e217cf1 only in the string by which the metal-only
configuration's planted fault is recognized (``signoff/ifp_eco.toml``),
a file that the base does not read. Its sign-off run gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  faults       5 of 5 items passed, 54 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels

Every own check passed, each with its negative run, and the target ended
with exit 0::

   RATE-SWITCH PASS: clock unit output only, cell delays of both corners, no wires or clock tree
   RATE-SWITCH-ROUTED PASS: routed netlist, 2000 switches at each corner, clock gates held open
   SCAN-SHIFT PASS: 8 chains, clk_scan at 40 ns
   check-floorplan: the missing spare module was refused, as it must be
   clock: full slow: ... skew 0.404 ns, duty distortion 38.2 ps
   clock: low slow: ... skew 0.404 ns, duty distortion 39.8 ps
   POWER-RATIO PASS: idle at 11.13% of full load, limit 15%
   liberty check: full slow PASS, tolerance 10 ps
   liberty check: full fast PASS, tolerance 10 ps
   liberty check: low slow PASS, tolerance 10 ps
   liberty check: low fast PASS, tolerance 10 ps
   check-repeat: the LEF and the four timing models came out the same twice
   exit 0

``make views`` then wrote the views again and ended with exit 0.

A first ``--release`` run in clone A started too early, while ``make
signoff`` was still extracting, because the script that queued it matched
a line of make's own echo. Its verdict is not counted here.

The base: ``signoff run --release``
-----------------------------------

After ``make views``, ``signoff run signoff/ifp.toml --release`` in clone A
took 41 minutes and gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1432 s
   PASS  lvs          13 of 13 items passed, 1478 s
   PASS  faults       8 of 8 items passed, 958 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels

All eight planted faults were caught, the three release-only ones
included. The base of release 1.2 is signed off.

The metal-only change
---------------------

In clone B, ``make eco`` made metal revision 1 in metal only::

   eco: _56621_/A2 from _28169_ to _29122_
   eco: revision bit 0 is 1: 1 loads moved
   eco: rerouted _28169_
   eco: rerouted _29122_
   eco check: 2 nets with new connections: _28169_ _29122_
   eco check: PASS, only metal and via layers changed
   eco-check: the moved cell was refused, as it must be
   eco-negative: the net over the fanout limit was refused, as it must be

``signoff run signoff/ifp_eco.toml --release`` then gave, in 25 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 287 s
   PASS  slack        63 of 63 items passed, 390 s
   PASS  frozen       4 of 4 items passed, 403 s
   PASS  rtl          7 of 7 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1461 s
   PASS  lvs          13 of 13 items passed, 1488 s
   PASS  faults       1 of 1 items passed, 24 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

The frozen check found no change to the base layers, pins, pin order or
outline. ``equiv`` compared the layout with the netlist resynthesized at
revision 1 and ``rtl`` with the RTL at revision 1, whose bench reads ``ID``
as 0x1F90_0101. The release run covers every check of a plain run and adds
the planted fault, so no separate plain run of e217cf1 was made. A plain run
of commit 6c5eb74 on the same layout passed 31 checks and failed only on
that fault, whose expected text the clean copy's negative run also printed.
Commit e217cf1 is that correction.

The rehearsal
-------------

``make rehearsal`` ran in clone B after the release run, on eight threads.
It found the AND of ``DROP_COUNT[14:0]`` on ``_28351_``, built the change on
module ``spare_40`` with the reset leaf ``net9553``, and its check passed.
The sign-off of the patched RTL on the changed layout gave::

   PASS  equiv        6 of 6 items passed, 242 s
   PASS  bench        16 of 16 items passed, 245 s
   PASS  electrical   28 of 28 items passed, 341 s
   PASS  slack        63 of 63 items passed, 347 s
   PASS  frozen       4 of 4 items passed, 712 s
   PASS  rtl          7 of 7 items passed, 1276 s
   PASS  lvs          13 of 13 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 2940 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ifp_eco: 32 passed; not applicable: rebuilt, levels

The rehearsal on spare cells is signed off under the same configuration as
metal revision 1.

What the runs left out, as their notes say: the kit's extra DRC rules and
the density check are not run at a release of over 10,000 cells; the SRAM
macros are black boxes to DRC and LVS; the RTL comparison and the timing
hold ``scan_en`` at 0 and leave the scan outputs out; the extraction rules
are nominal, with the corners scaled from them; ``rst_ref_n`` is timed by
its maximum delay alone; power activity comes from a run without cell
delays. The mutant score is 26 of 30 and 16 of 20.

From the README
---------------

Release 1.3 superseded release 1.2, which stays buildable from its commit.
