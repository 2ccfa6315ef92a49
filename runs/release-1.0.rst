Release 1.0
===========

Release 1.0 is commit 6a645ce. A clean checkout of it, with an empty
``build/``, ran ``make signoff``, then ``make views``, then ``signoff run
signoff/ifp.toml --release`` (eight threads each).

``make signoff`` rebuilt the layout of run closure-1 and its sign-off run
gave ``SIGNOFF PASS ifp: 32 passed; not applicable: frozen, levels``, with
``rebuilt`` proving the committed LEF and four timing models equal to the
ones just built, ``record`` within 2% of ``runs/signoff.csv`` and the five
planted faults of ordinary runs caught. The target still failed, because
two own checks fail as listed in ``signoff/pending``: the clock check
(duty-cycle distortion) and the Liberty comparison. ``make views`` then
wrote every view again and passed.

The release run failed on its planted faults alone::

   PASS  record       21 of 21 items passed, 0 s
   ERROR faults       6 of 7 items passed, 170 s
   error slow_clock_branch: the command fails without the fault: make: *** [flow/flow.mk:74: check-clock] Error 1
   SIGNOFF FAIL ifp (not signed off): 31 passed; failed: faults; not applicable: frozen, levels

The fault of the clock check cannot be judged while that check fails on a
clean copy, which is the open duty-cycle item. The release bars therefore
fail, and release 1.0 is not signed off.

From the README
---------------

Release 1.1 superseded release 1.0.
