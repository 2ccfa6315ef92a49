Release 1.7
===========

Release 1.7 adds metal revision 3 on the three mask sets to the levels of
release 1.6: the core reset is asserted on a ``clk_core`` edge, and the
registers that hold a twiddle request on its way to the memory have no
clear, so that a reset never damages a twiddle other than the one being
written. The ECO levels ``ifp_eco``, ``ifp_133_eco`` and ``ifp_square_eco``
now carry revision 3 (on revision 2, and at ``ifp`` on revision 1). The run
record *Metal revision 3* gives the change and its trials. Release 1.7 is
commit f19f992 with its records; the layouts and views are those of that
commit.

Runs
----

The release took two runs in one clean clone with ``build/`` a link to an
empty folder.

Run release-1.7a was ``make signoff SIGNOFF_FLAGS=--release`` at commit
741b9f4 (101 minutes, exit 2). It gave ``SIGNOFF PASS`` at ``ifp`` (32
passed), ``ifp_square`` (32), ``ifp_133`` (33), ``ifp_eco`` (33) and
``ifp_square_eco`` (33), every planted fault caught and every own check of
those levels passing, and refused ``ifp_133_eco`` on ``electrical``: a
constant 774 um from seven of the clears that revision 3 holds high gave
2.79 ns of slew against 2.507 ns. The change script was mended at ecb779d
(review row M29), which moves only the revision 3 layouts.

Run release-1.7 pulled f19f992 into the same clone and ran ``make
signoff-level SIGNOFF_FLAGS=--release`` for the three ECO levels side by
side, 5 threads each (29 minutes, exit 0). Each rebuilt metal revisions 1
(at ``ifp``), 2 and 3 on the release-1.7a base layouts, which commit
f19f992 does not change, and gave::

   SIGNOFF PASS ifp_eco: 33 passed; not applicable: levels
   SIGNOFF PASS ifp_133_eco: 33 passed; not applicable: levels
   SIGNOFF PASS ifp_square_eco: 33 passed; not applicable: levels

with both planted faults caught at each and every own check passing, the
negative runs refused as they must be (``eco-check``, ``eco-paths``,
``reset-paths``, ``check-port-buffers``, ``check-clock``, ``check-liberty``,
``check-lef``; at ``ifp_eco`` also ``make twiddle-reset`` on the RTL before
the mend and 15 of 15 revision 2 mutants).

The base levels were not signed off again at f19f992. Their layouts are
the files of release-1.7a (and of release 1.6), and f19f992 changes only
the first line of their views, which names the layout commit. ``make views``
on the release-1.7a extraction and ``signoff run --only rebuilt`` at
f19f992 passed at ``ifp``, ``ifp_133`` and ``ifp_square`` (5 of 5 each).

.. list-table:: Layouts of release 1.7
   :header-rows: 1

   * - Level
     - ``6_final.def`` MD5
     - Same as
   * - ``ifp``
     - 1351abf13a8e380f39c50e6f1c36986c
     - release 1.6 (and 1.3 to 1.5)
   * - ``ifp_133``
     - f9ba1a8d0837589a83769d85a5843d58
     - release 1.6 (and 1.4, 1.5)
   * - ``ifp_square``
     - 6ae7517133258e3236e17dce660c3815
     - release 1.6 (and 1.5)
   * - metal revision 1 on ``ifp``
     - 0b2334bb2829805f83a20f1b5c9d30fb
     - release 1.6
   * - metal revision 2 (start of revision 3)
     - ff02717f, 43352f2f and 4db34490
     - release 1.6
   * - ``ifp_eco``, revision 3
     - 65f34ea3
     - run revision-3-4
   * - ``ifp_133_eco``, revision 3
     - 40215917
     - run revision-3-4
   * - ``ifp_square_eco``, revision 3
     - abe10bbc
     - run revision-3-4

Not run: a single ``make signoff`` of all six levels at f19f992, which
would have taken another 100 minutes; the base levels stand on
release-1.7a's runs, as above.
