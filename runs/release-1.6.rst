Release 1.6
===========

Release 1.6 adds metal revision 2 on the three mask sets to the levels of
release 1.5: ``ifp_eco`` (revision 2 on metal revision 1 of ``ifp``),
``ifp_133_eco`` and ``ifp_square_eco``. The run record *Metal revision 2*
gives the change and its trials. Release 1.6 is commit ef0a8a5 (run
release-1.6 in the run table). It was built from a clean clone of that
commit with ``build/`` a link to an empty folder, on one machine, in one
``make signoff SIGNOFF_FLAGS=--release``, which makes each level's whole
sign-off run a release run, with the release bars and every planted fault.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--release`` ran for 98 minutes 37 seconds and
exited with 0: synthesis and the patched RTL, bench and synthesis of metal
revision 2 on CPUs 0-7, then ``ifp`` on 0-7 (8 threads) beside
``ifp_square`` on 8-14 (7 threads), ``ifp_133`` on 0-7 beside ``ifp_eco``
on 8-14, and ``ifp_square_eco`` on 0-7 beside ``ifp_133_eco`` on 8-14. The
summary it printed, without the lines of the extraction-only runs
(``SIGNOFF PARTIAL``, one passed)::

   == ifp
   SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels
   check-floorplan: the overlapping arrangement was refused, as it must be
   check-floorplan: the turned macro was refused, as it must be
   check-floorplan: the missing spare module was refused, as it must be
   check-port-buffers: the inverter at scan_out[0] was refused, as it must be
   check-clock: the placed design without a tree was refused, as it must be
   check-liberty: the model without the setup arc of ahb_hready was refused, as it must be
   check-lef: the abstract with ahb_haddr[0] moved was refused, as it must be
   == ifp_square
   SIGNOFF PASS ifp_square: 32 passed; not applicable: frozen, levels
   (the same seven refusals)
   == ifp_133
   SIGNOFF PASS ifp_133: 33 passed; not applicable: levels
   (the same seven refusals)
   == ifp_eco
   eco-check: the moved cell was refused, as it must be
   eco-check: the moved cell was refused, as it must be
   SIGNOFF PASS ifp_eco: 33 passed; not applicable: levels
   check-port-buffers: the inverter at scan_out[0] was refused, as it must be
   check-clock: the placed design without a tree was refused, as it must be
   check-liberty: the model without the setup arc of ahb_hready was refused, as it must be
   check-lef: the abstract with ahb_haddr[0] moved was refused, as it must be
   eco-check: the moved cell was refused, as it must be
   eco-paths: the layout without the change's flops was refused, as it must be
   == ifp_square_eco
   SIGNOFF PASS ifp_square_eco: 33 passed; not applicable: levels
   (the same refusals, without metal revision 1's eco check)
   == ifp_133_eco
   SIGNOFF PASS ifp_133_eco: 33 passed; not applicable: levels
   (the same refusals, without metal revision 1's eco check)

Every own check of every level passed, each negative run included. The
release runs caught every planted fault: 8 at ``ifp``, 7 at ``ifp_square``,
7 at ``ifp_133`` and 2 at each ECO level (a moved base cell, and a
``DROP_LOST`` flop whose ``RESET_B`` is tied high, which the four-state run
on the routed netlist refuses). At ``ifp_eco`` the mutant check of the new
logic caught 15 of 15, and the bench's ``drop_accounting`` filled the count
three times with 198,175 real drops.

.. list-table:: Layouts of release 1.6
   :header-rows: 1

   * - Level
     - ``6_final.def`` MD5
     - Same as
   * - ``ifp``
     - 1351abf13a8e380f39c50e6f1c36986c
     - release 1.5 (and 1.3, 1.4)
   * - ``ifp_133``
     - f9ba1a8d0837589a83769d85a5843d58
     - release 1.5 (and 1.4)
   * - ``ifp_square``
     - 6ae7517133258e3236e17dce660c3815
     - release 1.5
   * - metal revision 1 on ``ifp``
     - 0b2334bb2829805f83a20f1b5c9d30fb
     - release 1.5 (and 1.4), made again as the start of ``ifp_eco``
   * - ``ifp_eco``
     - ff02717f0cdb1ed5caaa2bf9b1e6a4b2
     - run revision-2-3
   * - ``ifp_133_eco``
     - 43352f2f323b720894ea3df92ecf66fe
     - run revision-2-3
   * - ``ifp_square_eco``
     - 4db344909dce96ccc552bbc68f020d4d
     - run revision-2-3

The 32 committed view files (the LEF and four timing models of each of the
six levels, and the derivative's pin order at ``ifp_square`` and
``ifp_square_eco``) came out byte for byte from the release build, and
sign-off's ``rebuilt`` check proved each level's. Metal revision 1 is not
signed off on its own any more. It is the same file as release 1.5's, which
was signed off against the base.

.. list-table:: Figures of the ECO levels in the release run
   :header-rows: 1

   * - Level
     - Setup / hold (ns)
     - ``power_mw``
     - Skew (ns), duty distortion full / low (ps), slow corner
   * - ``ifp_eco``
     - +0.677 / +0.027
     - 22.464
     - 0.398, 28.2 / 20.4
   * - ``ifp_133_eco``
     - +0.100 / +0.084
     - 24.617
     - 0.452, 31.4 / 22.7
   * - ``ifp_square_eco``
     - +0.549 / +0.047
     - 23.917
     - 0.532, 26.2 / 33.3

CI
--

``.ci/run`` on a separate clean clone of ef0a8a5, with ``HOME`` unset and at
low priority beside ``make signoff``, passed in 786 seconds. The early
sign-off of the three ECO levels on metal revision 2's synthesized netlist,
with its synthesis, took 322 seconds of it.

Not run
-------

The ``make views`` target was not run again after ``make signoff``, which
writes the views of each level from its extraction before its whole run;
the comparison above is of those views.
