Planted faults
==============

Each of the project's own checks has a fault in the sign-off configuration
(``[[fault]]`` in ``signoff/ifp.toml``) that breaks the design or its build in
the one way that the check exists to catch. The sign-off command plants each
fault in a copy of the project and its build, runs the check's make target
on a clean copy and on the faulted one, and counts the fault as caught when
the clean run passes and the faulted run fails and prints the expected line.
The checks' own negative runs (the turned macro of the floorplan check and
the placed design without a tree of the clock check) are unchanged.

The runs below (faults-1) used the routed layout built at commit 3c4dd0c,
whose sign-off gave SIGNOFF PASS and whose own checks all passed but the
clock check. The faults add no design input, so the layout is that of commit
ba37e36 as well.

Faults
------

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - Fault
     - What it plants
     - Check
     - Line that it prints
   * - irq_without_reset
     - The reset of the ``irq`` register is removed from the RTL, so
       ``irq`` is unknown until the first clk_fab edge after rst_fab_n.
     - ``four-state``
     - ``irq is unknown``
   * - plain_half_gate
     - The clk_half source gate of the glitch-free mux becomes an
       ``sg13g2_and2_1`` without the latch, in the RTL and in the routed
       netlist, DEF and parasitics, so enable_half falling just after a
       clk_half edge leaves a runt pulse on clk_core.
     - ``rate-switch``
     - ``under 4.1 ns``
   * - scan_enable_stuck_low
     - The scan enable of one flop in the middle of chain 3
       (``u_gating.fft_en``) is tied low in the placed and routed netlists,
       so it loads its functional input during a shift.
     - ``scan-shift``
     - ``scan-shift: simulation failed``
   * - swapped_stream_pins
     - ``frm_tdata[0]`` and ``frm_tdata[1]`` change places in the placed DEF,
       against the hand-off pin order.
     - ``check-floorplan``
     - ``west edge out of order``
   * - slow_clock_branch
     - The first branch buffer of the clk_core tree (an ``sg13g2_buf_8``
       ahead of 382 of the 3,773 sinks, five SRAM clock pins among them)
       becomes an ``sg13g2_dlygate4sd3_1`` in the routed DEF.
     - ``check-clock``
     - ``misses: skew``
   * - open_unit_gates
     - The six unit clock-gate enables of ``u_gating`` stay at their reset
       value, in the RTL and in the placed and routed netlists, so every unit
       is clocked while the core idles.
     - ``power-ratio``
     - ``POWER-RATIO FAIL: idle at``

Three of the faults patch the RTL as well as the built views. The four-state
and rate switch checks synthesize their own netlists from the RTL, and the
power check takes its activity windows from a run of the RTL workload. The
rate switch fault also changes the routed netlist, DEF and SPEF alike, so
that a check of the routed network sees the same gate with delays that fit
it. The half gate was chosen because its runt pulses break the 4.1 ns limit
itself. We first held the clk_ref gate open instead (its enable tied high).
The rate switch check caught that as overlaps of the two source gates, but
every phase stayed at 4.17 ns or longer, so a check of pulse widths alone
would pass it.

We also first planted the open unit gates in the netlists alone, and the
power check refused the run before it computed any power, because the gates
then open a cycle earlier than in the RTL::

   power-activity: busy_start_ns is 205314 on the netlist and 205364 ns on the RTL
   POWER-ACTIVITY FAIL

The DEF and SPEF files keep their file times, so that the clock check still
uses the sign-off parasitics, which it reads only when they are newer than
the DEF.

Each fault against every check
------------------------------

Before the sign-off runs we planted each fault by hand in a scratch copy of
the project and the baseline build and ran all six checks, pinned to two
CPUs. Each fault failed its own check and no other. The clock check fails
without any fault on duty-cycle distortion (64.5 ps at full rate and 45.5 ps
at low rate at the slow corner, the ``duty_distortion`` row of the pending
list), and it printed those misses alone under each of the other five
faults. Under ``plain_half_gate`` the low-rate distortion read 44.7 ps,
because the AND2 replaces the latch gate on the clk_half path.

.. list-table::
   :header-rows: 1

   * - Fault
     - four-state
     - rate-switch
     - scan-shift
     - check-floorplan
     - check-clock
     - power-ratio
   * - none
     - pass, 8 s
     - pass, 4 s
     - pass, 3 s
     - pass, 3 s
     - duty only, 80 s
     - pass (7.21%), 73 s
   * - irq_without_reset
     - **fail**, 8 s
     - pass
     - pass
     - pass
     - duty only
     - pass (7.21%)
   * - plain_half_gate
     - pass
     - **fail**, 4 s
     - pass
     - pass
     - duty only
     - pass (7.21%)
   * - scan_enable_stuck_low
     - pass
     - pass
     - **fail**, 3 s
     - pass
     - duty only
     - pass (7.22%)
   * - swapped_stream_pins
     - pass
     - pass
     - pass
     - **fail**, 1 s
     - duty only
     - pass (7.21%)
   * - slow_clock_branch
     - pass
     - pass
     - pass
     - pass
     - **fail** (skew), 74 s
     - pass (7.21%)
   * - open_unit_gates
     - pass
     - pass
     - pass
     - pass
     - duty only
     - **fail** (62.26%), 78 s

The power ratios in this table come from the check's own target, on the
placed netlist without wire parasitics. The routed figure with the sign-off
parasitics is 11.03%.

The failing checks printed::

   [rtl seed 1] 112.000 ns: irq is unknown (0000000000000000000000000000000x)
   [rtl seed 1] FOUR-STATE FAIL: 23 unknown values in 420 samples, 0 bench errors

   [rtl] RATE-SWITCH FAIL (none): 681 pulses under 4.1 ns, 0 unknown edges, 0 stops, 0 overlaps of the source gates, 1454 switches done
   [slow] RATE-SWITCH FAIL (slow): 705 pulses under 4.1 ns, 0 unknown edges, 0 stops, 0 overlaps of the source gates, 1500 switches done

   lengths agree with the flow's summary: 569, 570, 570, 570, 569, 572, 568, 571
   [simulation] chain 3: 570 flops, 634 bits shifted through, 301 mismatches
   scan-shift: simulation failed (exit 1)

   FAIL pins: 1 faults, such as west edge out of order

   clock: full slow misses: skew 0.816 ns over 0.6, duty-cycle distortion 64.5 ps over 40.0
   clock: low slow misses: skew 0.816 ns over 0.6, duty-cycle distortion 54.6 ps over 40.0

   POWER-RATIO FAIL: idle at 62.26% of full load, above 15%

The four-state fault failed on all three seeds of the RTL and of the
netlist, and the rate switch fault in all four runs (RTL, netlist without
delays, and both corners with cell delays). The scan fault passes the chain
trace, which follows the scan data pins only, and is caught by the shift
simulation. With the open unit gates the idle standard-cell power rose from
0.760 mW to 7.087 mW, against 11.38 mW at full load.

Sign-off runs
-------------

The clock and power checks take over a minute each on two CPUs, so their
faults are planted only at a release. On commit ba37e36, ``signoff run
signoff/ifp.toml --only faults -j 2`` on two CPUs gave::

   PASS  faults       4 of 4 items passed, 24 s
           note: 2 faults are planted only at a release

A release refuses ``--only`` and runs every check. The release run on
commit 5a77241, whose rate switch fault held the clk_ref gate open and was
caught, took 2,283 s on two CPUs and failed on the clock fault alone::

   ERROR faults       5 of 6 items passed, 230 s
           error slow_clock_branch: the command fails without the fault: make: *** [flow/flow.mk:74: check-clock] Error 1
   SIGNOFF FAIL ifp (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels

The power fault passed there with ``POWER-RATIO FAIL: idle at``. With the
final faults of commit ba37e36 we ran all six in a scratch copy whose
configuration had the two ``release`` keys removed. It took 204 s and gave
the same result, 5 of 6, with ``plain_half_gate`` caught (``the command
exited with 2 and printed 'under 4.1 ns'``) and the same error for the clock
fault. The lock
was not applicable because the working copy had no locked limits beside it.
The clock fault cannot pass in sign-off while the clock check fails on a
clean copy, and a pending row cannot stand for it, because the fault is not
run outside a release and the command refuses a row under which nothing
fails. Until the duty-cycle distortion is closed, the clock fault is judged
by hand only, as above.

The fault copies do not hold the sign-off run's own folder, so they lack its
parasitics even where a fault lists them under ``needs``. In the copies the
clock check extracts the wires itself (its clean run there read 79.9 ps of
distortion at full rate and the slow corner, against 64.5 ps with the
sign-off parasitics), and ``plain_half_gate`` damages only the parasitics
that it finds.

Not done
--------

No fault changes the check scripts or their testbenches. The rate switch
check reads only the RTL, so the routed half of ``plain_half_gate`` is read
by no check in this commit. The testbench's workload test passed, inside the
power check's RTL run, with ``open_unit_gates`` and with the clk_ref gate
held open, so these faults are caught only by the own checks. The other
tests of the testbench were not run with any fault. The release run was not
repeated after the rate switch fault changed, and the scratch run of all six
stands in for its fault check.
