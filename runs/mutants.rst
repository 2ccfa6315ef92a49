Surviving mutants
=================

The sign-off mutation check plants one fault at a time in the RTL and runs
every testbench run on it. On commit 3c4dd0c (run mut-1) it caught 26 of the
30 mutants drawn over all modules and 16 of the 20 drawn in control logic,
which passes both bars::

   PASS  mutants      2 of 2 items passed, 400 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
           pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
           note: survivor 3 (all): rtl/ifp_clock_divider.sv:39: u_clocks.u_divider.reset stuck at 1 at pin A of u_clocks.u_divider.u_clear_next
           note: survivor 13 (all): rtl/ifp_clock_unit.sv:77: '!grant_half' stuck at 1, in the logic of u_clocks.enable_ref
           note: survivor 26 (all): rtl/ifp_sram_read_register.sv:17: u_fft1.g_read_a.u_read.read_taken stuck at 1
           note: survivor 29 (all): rtl/ifp_clock_latch_gate.sv:8: u_clocks.u_gate_half.clk inverted at pin CLK of u_clocks.u_gate_half.u_cell
           note: survivor 93 (control): rtl/ifp_nonlin.sv:71: u_nonlin.nl_valid stuck at 1 in 'stage1_valid || stage2_valid || stage3_valid || nl_valid', in the logic of u_nonlin.busy
           note: survivor 96 (control): rtl/ifp_sram_1p_512x64.sv:50: '!wen' stuck at 1, in the logic of u_ct1.u_read.read
           note: survivor 97 (control): rtl/ifp_ahb_regs.sv:544: u_ahb.k0_send stuck at 1
           note: survivor 104 (control): rtl/ifp_ingest.sv:133: bit 0 of a constant inverted in 'if (header_good) begin', in the logic of u_ingest.commit_pulse

Why the testbench misses them
-----------------------------

The testbench may only use the ports of ``ifp``, and the check runs it on a
flattened copy of the design, so no run can watch ``clk_core``, a clock gate
or a register inside. In a zero-delay simulation every one of these eight
faults leaves the spectra, the register reads and the stream handshakes
exactly as they were. Seven of them break a rule of the plan at an internal
point (a clock phase, a clear release, a clock gate that must close, a copy
that must be held). The eighth, 104, changes nothing at all. We therefore
answered the seven with assertions in unit benches that can see those
points, and the eighth with a proof. Neither counts in the sign-off score.

Each survivor
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 24 30 25 15

   * - Mutant
     - Mutation
     - What it changes
     - Test or proof
     - Result
   * - 3
     - Clear of the ``clk_half`` registers no longer waits for ``clock_reset``
       to fall (``u_clear_next`` input A tied high)
     - The clear is released on the ``clk_ref`` edge at which ``clk_half``
       first rises, not one cycle before it. In zero delay both orders give
       the same register values, so only a recovery race at
       ``u_request_half`` remains. It also acts on a ``clock_reset`` pulse of
       one cycle, which the 300 ns minimum reset excludes.
     - Rate switch run, RTL: at every release of the clear, ``clk_half`` must
       stay low for the next half ``clk_ref`` period
     - Caught (98 releases at a ``clk_half`` edge)
   * - 13
     - ``enable_ref`` no longer waits for the grant to fall
     - A request that turns back within two ``clk_ref`` cycles reopens the
       ``clk_ref`` gate while the ``clk_half`` grant stands, so both sources
       drive ``clk_core`` for a few cycles.
     - Rate switch run: no high phase longer than a ``clk_half`` phase (the
       existing overlap check)
     - Caught (59 overlaps in the RTL run, 92 to 96 in the netlist runs)
   * - 29
     - ``clk_half`` inverted into its source gate
     - At low rate ``clk_core`` runs in antiphase with ``clk_half``, and
       switches overlap the two sources.
     - Rate switch run: every ``clk_core`` pulse longer than a ``clk_ref``
       high phase must start on a rising edge of ``clk_half``, which the
       bench models from ``clock_reset``
     - Caught (12,461 pulses off ``clk_half``, 54 overlaps)
   * - 26
     - Read register of FFT bank 1, port A, clocked on every edge
     - The register reloads the macro output on every cycle. That is the
       last word read, except after a core reset, where the register takes
       up a stale word instead of holding 0. The bank clock gate no longer
       saves power.
     - Unit bench of an FFT bank wrapper: the read register clock may pulse
       only at the second edge after a read, and the read data must hold
       from reset to the next read
     - Caught
   * - 96
     - Corner-turn read register loaded after writes too
     - As for 26, on the edge after every write.
     - The same bench on a corner-turn wrapper
     - Caught
   * - 93
     - Nonlinearity ``busy`` stuck at 1
     - The unit's clock gate never closes, so idle power rises. From the
       RTL, an input after an idle stretch is also taken one cycle earlier.
     - Unit bench of ``ifp_nonlin``: ``busy`` is 1 exactly while a sample is
       in flight
     - Caught
   * - 97
     - BAND_START copy sent on every ``clk_fab`` cycle
     - The held copy and its toggle change every cycle, so the core can
       capture the copy while it changes. That breaks the held-data crossing.
     - Unit bench of ``ifp_ahb_regs``: the copy changes only with its
       toggle, stays put for 14 ``clk_fab`` cycles, and is sent after every
       write
     - Caught
   * - 104
     - Commit pulse also raised at a good header
     - Nothing. The commit comes together with the take, while the set is
       still free, and the sets act on a commit only in the filling state.
     - Two proofs: an equivalence check of the mutated ingest unit against
       the original with its commit ORed with its take, and a k-induction
       that the buffer sets fed that OR keep every output, with ingest on its
       gated clock
     - Proved equivalent

The 14-cycle hold of the BAND_START copy is three ``clk_half`` periods of
the core capture plus the 10 ``clk_ref`` periods for which a clock switch
may stop ``clk_core``, 133.3 ns in all. The register file keeps 24 cycles.

The checks
----------

``make planted-mutants`` applies each patch in ``tests/cases/mutants`` to a
copy of the RTL and runs its unit check, which must pass on the RTL as it is
and fail on the copy. Besides the seven survivors it plants four faults
whose only purpose is to see each new assertion fail once: a ``clk_ref``
gate on the inverted clock (edge check), a release count of 12 (stop
check), a BAND_START copy loaded without its toggle and a write that is
never sent (copy checks), and a ``busy`` without the first stage (busy
check). On commit 2e694ee::

   rtl: rate-switch passes
   rtl: unit-benches passes
   clear_release: caught by rate-switch: [rtl] RATE-SWITCH FAIL (none): ... 98 clears at a clk_half edge
   gate_reopen: caught by rate-switch: [rtl] RATE-SWITCH FAIL (none): ... 59 overlaps of the source gates
   half_phase: caught by rate-switch: [rtl] RATE-SWITCH FAIL (none): ... 12461 low-rate pulses off clk_half
   ref_phase: caught by rate-switch: [rtl] RATE-SWITCH FAIL (none): ... 24168 edges late on clk_ref
   release_late: caught by rate-switch: [rtl] RATE-SWITCH FAIL (none): ... 176 stops
   read_always: caught by unit-benches: [sram-read] SRAM-READ FAIL: 32946 errors
   read_on_write: caught by unit-benches: [sram-read] SRAM-READ FAIL: 5608 errors
   busy_stuck: caught by unit-benches: [nonlin-idle] NONLIN-IDLE FAIL: 1869 errors
   copy_resent: caught by unit-benches: [band-copy] BAND-COPY FAIL: 5015 errors
   copy_unqualified: caught by unit-benches: [band-copy] BAND-COPY FAIL: 320 errors
   write_unsent: caught by unit-benches: [band-copy] BAND-COPY FAIL: 48 errors
   busy_short: caught by unit-benches: [nonlin-idle] NONLIN-IDLE FAIL: 36 errors
   PLANTED-MUTANTS PASS

The rate switch run on the unchanged RTL stopped ``clk_core`` for at most
74.997 ns outside resets (9 ``clk_ref`` periods, against the plan's 10) in
its RTL and zero-delay netlist runs, and 75.005 ns at the slow corner, with
seeds 1 to 4. ``make proofs`` gave::

   ingest: Of those cells 2162 are proven and 0 are unproven.
   ingest, plain reference: fails as it must (Of those cells 2161 are proven and 1 are unproven.)
   sets, prove: DONE (PASS, rc=0), successful proof by k-induction
   sets, cover: DONE (PASS, rc=0)
   sets, bad commit: fails as it must (DONE (FAIL, rc=2))
   PROOF PASS: commit_at_header changes no output of ingest or the buffer sets

The cover task reaches a take on the gated ingest clock at step 3, so the
assumptions leave the proof something to prove.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (3c4dd0c)
     - After (2e694ee)
   * - Sign-off mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - Sign-off mutants caught, control
     - 16 of 20
     - 16 of 20
   * - Survivors caught by a unit check
     - 0 of 8
     - 7 of 8
   * - Survivors proved equivalent
     - 0 of 8
     - 1 of 8 (104)

The sign-off rows come from runs mut-1 and mut-3, the others from ``make
planted-mutants`` and ``make proofs``. The sign-off score did not move, because neither the RTL nor the top-level
testbench changed and the check counts only that testbench.

What was not done
-----------------

The clear check of the rate switch run acts in its RTL run alone, because
the clear's net has no name in the synthesized netlist. The netlist runs
with cell delays showed no recovery or removal violation for mutant 3
either, so at unit level it is caught only in zero delay. The read register
bench drives one FFT bank and one corner-turn wrapper, not the other five
wrapper instances. No proof was attempted for 26 and 96 at the ports: the
FFT and the spectral stage load the bank read data into their pipelines
every cycle, so such a proof would have to cover both units. The proof of
104 lets every other input of the gating and the sets run free, which
covers more than the design can do, and replaces the asynchronous resets of
ingest by synchronous ones in its equivalence step.
