Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it. A second set of cases was
raised later on the same plan. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``test=workload``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The twiddle macro clocked from the FFT's gated branch sees no edge while
       twiddles are loaded over AHB, because the FFT is stopped. CT and CAL are
       read by a second unit outside the writer's busy window, and those reads
       see no edge either.
     - Serious
     - Every macro port has its own clock gate in its wrapper, enabled by the
       port's memory enable, which is the OR of all its users' requests.
     - ``test=workload`` (bit-exact after the twiddle load over AHB),
       ``test=regs`` (twiddle read-back)
   * - R2
     - With one tile context, tile t+1's header and calibration overwrite
       tile t's while its last two pixels are still in the nonlinearity and
       spectral stages.
     - Serious
     - Two buffer sets (CT, POS half, CAL bank, context) on one ping-pong bit.
       A set is released after the spectral stage's last calibration read of
       its tile, and ingest takes a set only when it is free.
     - ``test=workload``: back-to-back tiles whose coefficients, calibration
       and means all differ, bit-exact, frame stream never stalled by the bench
   * - R3
     - Halving in all nine FFT passes leaves about six bits of signal for a
       centre burst of 16,000 LSB.
     - Serious
     - Block floating point. A pass halves only when the previous pass's
       results need it, and the exponent travels with the pixel.
     - Model test of the signal-to-noise ratio against fixed halving;
       ``test=workload`` bit-exact
   * - R4
     - Linear interpolation between bins changes the line shape with bin and
       pixel.
     - Minor
     - Kept as a known property. The second-review case S1 corrects where the
       loss falls.
     - Model test against the analytic spectrum
   * - R5
     - A unit gate enabled only by the unit's own work never opens for its
       first input, because the valid is held behind the closed gate.
     - Minor
     - Gate enable is the unit's own pending work or the upstream valid, from a
       register on the ungated clock.
     - ``test=workload`` (tiles after a long idle window)
   * - R6
     - A core reset reaching the fabric halves asynchronously drops
       ``spc_tvalid`` before ``spc_tready``, loses a ``tlast``, and ends an AHB
       access with reset data.
     - Serious
     - The fabric side sees the core reset only through its own synchronizer.
       An offered beat is held until taken, a cut pixel ends with an abort
       beat, and core resources answer ERROR during the reset.
     - ``test=reset_ref`` (``spc_tready`` low and an AHB access in flight at the
       reset, an access in the first cycle after it)
   * - R7
     - Clock gates without a test enable stay closed in shift and break the
       chains.
     - Serious
     - Every gate after the test clock muxes is sg13g2_slgcp_1 with ``SCE`` on
       ``scan_en``.
     - CI floorplan and scan check (every gate's test enable on ``scan_en``);
       scan shift through all eight chains of the routed netlist
   * - R8
     - Holding ``scan_en`` by case analysis in every mode leaves the scan
       enable network untimed.
     - Serious
     - Mode ``shift`` holds only ``test_mode``, and ``scan_en`` has an input
       delay on ``clk_scan``.
     - Sign-off timing in ``shift`` (constrained, slack)
   * - R9
     - A twiddle write just after the enable is cleared reaches the macro while
       the FFT already reads it.
     - Serious
     - The window opens on an FFT-stopped status synchronized back to
       ``clk_fab``, and the core half answers ERROR when it finds the FFT
       running.
     - ``test=regs`` (the hold cleared against a twiddle write in every phase)
   * - R10
     - An asynchronous reset of the divider cuts a ``clk_half`` pulse below the
       macros' minimum pulse width.
     - Minor
     - The divider and the mux enables are reset synchronously, and a core
       reset first requests ``clk_ref`` through the handshake.
     - ``test=rate_reset`` (reset at low rate in every ``clk_ref`` phase)
   * - R11
     - Case analysis on the rate-select register cannot pass its
       synchronizers, so both sources stay live at the mux.
     - Minor
     - Case analysis on the unselected source gate's output, ``clk_core``
       defined at the combining gate with one master per mode.
     - Sign-off timing in ``full`` and ``low`` (sdc, constrained, clocks)
   * - R12
     - With an OR2 and a MUX2 the full-rate low phase is about 4.06 ns at the
       sinks, under the 4.1 ns target.
     - Serious
     - NAND2-based combining gate and test muxes, a minimum pulse width of
       4.1 ns on ``clk_core`` in the constraints, and a duty-cycle tolerance
       for ``clk_ref`` in the integration notes.
     - Sign-off pulse-width slack in every mode and corner; the rate switch
       runs of 2,000 switches on the clock unit's netlist and on the routed
       netlist at both corners; the clock check of duty-cycle distortion at
       the sinks
   * - R13
     - CT0, POS and CAL0 do not fit in the north row with usable channels, and
       ten SRAMs with 40 um channels have failed global route on this kit.
     - Serious
     - Corner macros only in the north and south rows, POS below the north
       pocket, TW below the FFT block, 40 um halos.
     - Global and detailed routing of the full pass (no routing or DRC
       violation); CI floorplan check of halos, orientation and pin sides
   * - R14
     - A macro turned by 90 degrees has its Metal4 supply bars parallel to the
       Metal5 stripes, so nothing joins them.
     - Minor
     - Every macro is R0 or MX.
     - CI floorplan check; sign-off macros and grid
   * - R15
     - The unit estimates added up to 32,000 cells, not 33,000.
     - Minor
     - Estimates corrected for the second buffer set and block floating point.
     - Cell count at the first synthesis, in the run table
   * - R16
     - POS, not the 512x64 macros, has the slowest read at the slow corner.
     - Minor
     - Every SRAM output is registered at the macro's pins.
     - Placed timing report of the SRAM read paths in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Loading samples in order puts the centre burst at FFT index 256.
       Interpolating halfway between bins then weights it by
       ``|cos(pi n / 512)|``, which is 0 at ``n`` = 256, so a flat spectrum
       interpolated at bin 100.5 comes out as 0. The model followed the same
       plan and could not see it.
     - Serious
     - Resampled sample ``i`` is loaded at FFT index ``(i + 256) mod 512``, so
       zero path difference sits at index 0 and the loss falls on the ends of
       the interferogram.
     - Model test against the analytic spectrum at a half-bin fraction;
       ``test=tone``
   * - S2
     - A set release arriving while ingest's clock is stopped is lost, so after
       two tiles and an idle dwell both sets look busy and the frame stream
       hangs.
     - Serious
     - Set ownership is kept in ``u_sets`` on the ungated core clock, and set
       releases and flushes are terms of ingest's gate enable.
     - ``test=workload`` (two tiles, a long idle window, then more tiles)
   * - S3
     - The core reset acts before the fabric side closes its ports, so beats
       are accepted into a core in reset, and a reset write pointer that
       crosses ahead of the reset can expose a stale spectrum word without
       the abort flag.
     - Serious
     - The fabric side sees ``rst_ref_n`` first, closes the ports, stops the
       FIFO reads and only then requests the core reset. Its FIFO halves are
       cleared while the ports are closed, and the ports reopen after the
       core has left reset.
     - ``test=reset_ref``, ``test=reset_both``
   * - S4
     - An AHB access in the first cycle after ``rst_fab_n`` rises finds the
       register file still in reset and completes OKAY without effect.
     - Serious
     - The address-phase registers and ``ahb_hreadyout`` are reset by the pin,
       and the data phase is held until the register file has left reset.
     - ``test=reset_fab``

Found in design work
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Both sides of the glitch-free mux sampled the rate request on their own
       clocks, so a request that turned back within a switch opened both
       source gates at once (about 100 times in 2,000 switches).
     - Serious
     - The ``clk_ref`` side alone grants ``clk_half`` and reopens its own gate
       after a counted round trip.
     - Rate switch run (no overlap, shortest pulse 4.160 ns)
   * - D2
     - ``STATUS.TW_OPEN`` read 1 from a stale idle status when ``TW_HOLD`` was
       cleared and set again within the round trip, and the next twiddle
       access got ERROR.
     - Minor
     - The window opens at the earliest 28 ``clk_fab`` cycles after
       ``TW_HOLD`` rises.
     - ``test=regs``
   * - D3
     - The core reset synchronizer was cleared by a scan flop in test mode, so
       a shifted bit cleared its stages and the chain through it lost bits.
     - Serious
     - In test mode the clear comes from the pin.
     - Scan shift check
   * - D4
     - Synthesis kept the enable multiplexers of registers it was told to
       keep, so the FIFO words and port registers were clocked on every edge
       and idle power stood at 24% of full load.
     - Serious
     - Explicit clock gates on every bank that loads only on an event.
     - Power ratio check
   * - D5
     - TW facing north left its data pins under FFT2 and FFT3, and one output
       carried 82 fF against its 64 fF limit.
     - Minor
     - TW faces the south band, with its read registers at its pins.
     - Sign-off electrical check

Found by the mutation check
---------------------------

These faults were planted by the sign-off mutation check and left the
top-level testbench passing, because they act only at points inside the
block that a zero-delay run at the ports cannot see. The design has none of
them. Each row gives the fault as it would show in silicon and the unit
check that now catches it, as the run record Surviving mutants describes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The clear of the ``clk_half`` registers is released on the
       ``clk_ref`` edge at which ``clk_half`` restarts, so the first
       ``clk_half`` edge after a reset races the release.
     - Serious
     - None needed in the design, which releases one cycle earlier. The
       rate switch run checks the release against ``clk_half``.
     - Rate switch run (RTL); ``make planted-mutants`` (``clear_release``)
   * - M2
     - The ``clk_ref`` gate reopens while a ``clk_half`` grant stands, and a
       request that turns back within two ``clk_ref`` cycles drives
       ``clk_core`` from both sources.
     - Serious
     - None needed in the design. The rate switch run already flags a high
       phase longer than a ``clk_half`` phase.
     - Rate switch run, every corner; ``make planted-mutants``
       (``gate_reopen``)
   * - M3
     - The ``clk_half`` gate on the inverted clock puts low-rate ``clk_core``
       in antiphase with ``clk_half``.
     - Serious
     - None needed in the design. Every long ``clk_core`` pulse must start
       on a rising edge of ``clk_half``, and every edge must follow a
       ``clk_ref`` rising edge within 1 ns.
     - Rate switch run, every corner; ``make planted-mutants``
       (``half_phase``, ``ref_phase``)
   * - M4
     - An SRAM read register clocked without a read takes up a stale macro
       output after a core reset, and its clock gate saves nothing.
     - Minor
     - None needed in the design. The read register clock may pulse only at
       the second edge after a read.
     - ``make unit-benches`` (SRAM read registers); ``make planted-mutants``
       (``read_always``, ``read_on_write``)
   * - M5
     - A BAND_START copy sent on every ``clk_fab`` cycle changes while the
       core captures it.
     - Serious
     - None needed in the design. The copy may change only with its toggle
       and must stay put for 14 ``clk_fab`` cycles.
     - ``make unit-benches`` (BAND_START copy); ``make planted-mutants``
       (``copy_resent``)
   * - M6
     - A nonlinearity ``busy`` stuck at 1 keeps the unit's clock gate open
       when idle.
     - Minor
     - None needed in the design. ``busy`` must be 1 exactly while a sample
       is in flight.
     - ``make unit-benches`` (nonlinearity busy); ``make planted-mutants``
       (``busy_stuck``)

Found in closure
----------------

These cases came up while the block was taken from its first full pass to
its closed state. Each row names the run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Six-tap Lagrange weights rounded one by one add up to 16,383 or
       16,385 in 12 phases, so a flat input at 32767 comes out as 32765 and
       ``TAPS`` = 6, the size nearest the planned cell count, could not be
       taken.
     - Minor
     - Each phase's rounding residual goes to its largest weight, so every
       phase of every ``TAPS`` from 2 to 6 adds up to exactly 16,384.
       ``TAPS`` is now 6 (33,001 cells at synthesis).
     - Model tests of the weight sums and of a flat tile at every ``TAPS``;
       ``test=grids``; run record *Six resampler taps*
   * - C2
     - The floorplan generator sized the die from each netlist's cell area,
       so the six-tap netlist would have grown the frozen outline past the
       specification's die area.
     - Minor
     - The generator keeps the frozen 2296.32 x 1530.90 um die, and the cell
       area sets only the expected utilization.
     - Sign-off goal on the die area
   * - C3
     - The flow timed and repaired mode ``full`` only. Shift hold at the fast
       corner passed by 4 ps on crossings that no step repaired, and on the
       six-tap layout the ``rst_ref_n`` path through the test-mode reset
       bypass missed its 8.333 ns bound by 0.809 ns, as a chain of single
       buffers.
     - Serious
     - After the clock tree and after global routing the flow repairs hold
       in each mode with that mode's constraints and then setup over every
       mode, and times every mode at each corner in a session of its own.
     - Run record *Mode timing in the flow*; sign-off slack
   * - C4
     - The 2,000-switch run simulated the clock unit's netlist alone, so it
       did not show the pulse at a sink. On the routed netlist the shortest
       high phase at the slow corner is 4.101 ns, at spectrum FIFO word
       registers behind two clock gates, against the 4.1 ns limit.
     - Serious
     - The run now simulates the whole routed netlist with SDF from the
       sign-off parasitics and watches the combining gate, every SRAM clock
       pin and the earliest, latest and most distorted sinks of each unit.
       The margin stays thin until C5 is met.
     - ``make rate-switch-routed``; run record *Rate switch on the routed
       netlist*
   * - C5
     - Duty-cycle distortion from the ``clk_ref`` pin to the sinks exceeds
       its 40 ps budget at the slow corner. Every sg13g2_slgcp_1 gate
       shortens the high phase by 21 to 41 ps, and the spectrum FIFO words sit
       behind two gates in series.
     - Serious
     - Closed. A buffer beside each gate, a tighter clock slew and buffers
       below the gates with inverters above missed. Resizes after the tree
       (``flow/duty.tcl``: an inv_4 below the stream output gate with inv_16
       after it, buf_4 leaves for the ungated sinks, inv_4 on both sides of
       the combining gate) gave 33.4 ps (full) and 34.5 ps (low) at the slow
       corner in run closure-3.
     - ``make check-clock`` and ``make clock-trace``; run record
       *Duty-cycle distortion of clk_core*, section *Resizes after the tree*
   * - C6
     - The timing models lump each input pin's capacitance, so inputs with a
       long unbuffered net from the pin to their first cell read up to
       29 ps apart from the flat block.
     - Minor
     - Closed. Global placement had pulled the port buffers up to 697 um
       from their pins. The flow now moves each port buffer to its pin after
       global placement, and every functional port agrees within the check's
       10 ps (run closure-3).
     - ``make check-views``; run record *Hand-off views*, section *Port
       buffers at the pins*

Found before the floorplan freeze
---------------------------------

These cases came up when the signed-off block of release 1.1 was prepared
for the chip's floorplan freeze and for metal-only changes after tape-out.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The block has no spare cells, so a logic fix after tape-out needs new
       base layers.
     - Serious
     - Spare modules of 17 cells (a resettable scan flop, NAND2, NOR2, INV,
       BUF, MUX2, XOR2, AOI21, OAI21 and tie cells) are placed after global
       placement so that no standard cell lies more than 200 um from one.
       A change on them was rehearsed in metal only.
     - ``make check-floorplan`` (counts, distances, a missing module
       refused); ``make rehearsal``; run record *Spare cells and metal-only
       changes*
   * - F2
     - The revision in ``ID`` is a constant that synthesis folds into the
       read logic, so a metal respin could not report which revision it is.
     - Serious
     - ``ID`` bits 3:0 are the metal revision, each bit driven by a tie cell
       instantiated in the RTL with one of the other value beside it, both
       kept ``dont_touch`` through the flow. Metal revision 1 was made in
       metal only on the base layout.
     - The testbench's ``ID`` checks at revision 0 and 1; ``make eco``
       (``ECO=revision``) and the metal-only sign-off; run record *Spare
       cells and metal-only changes*
   * - F3
     - The sign-off record held the figures of the closure-2 layout while
       the README and release 1.1 quoted closure-3. The record check passed
       only because they lay within 2%.
     - Minor
     - The record was renewed from the released layout, so that the record
       and the README name the same run.
     - The sign-off record check; run record *Closure*, section *Closure run
       4*
   * - F4
     - The scan outputs reached their port buffers through long wires from
       small repair inverters, 1.03 ns of slew at the slow corner, and the
       block's ports carried no maximum transition. The timing models then
       differed from the flat block by 9.2 ps on ``scan_out`` against a
       10 ps tolerance.
     - Minor
     - Partly closed. Every port has a maximum transition of 0.5 ns. After
       the tree, a port buffer whose input slew is over 0.25 ns in the
       placement estimate and whose driver lies more than 300 um away gets
       buffers on the line between them. Three scan outputs lost their port
       buffers to repair during placement and are still driven from away
       from the pin, so the models differ there by up to 8.5 ps (run
       closure-4). Open.
     - The sign-off electrical check; ``make check-views``; run record
       *Closure*, section *Closure run 4*
   * - F5
     - The run of the 2,000 routed rate switches with every sink watched was
       made on an earlier layout, and ``make signoff`` watches chosen pins
       only.
     - Minor
     - The every-sink run was repeated on the 1.2 layout at both corners:
       4.131 ns at slow and 4.149 ns at fast, both at
       ``u_stream_out.u_fifo.u_rd_pointer_sync.stage1[3]``, against 4.1 ns.
     - ``make rate-switch-routed RATE_EVERY_SINK=1``; run record *Rate
       switch on the routed netlist*

Found in the power and margin review
------------------------------------

These cases came up when release 1.2 was prepared for the chip's power plan
and its floorplan freeze. Each RTL change of release 1.3 is listed with the
figure that asked for it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The low rate exists for the eclipse-season power budget, yet no run
       gave the block's power at low rate. The testbench's workload runs at
       full rate.
     - Serious
     - A rate power bench of its own (``tests/power``) runs the workload's
       eight tiles at either rate, checks every beat, and gives busy power
       with the sign-off method. Release 1.2: 38.07 mW full, 19.71 mW low
       (run eclipse-1).
     - ``make power-eclipse``; run record *Power*, section *Eclipse season*
   * - G2
     - The only power figure was the sign-off total, 31.47 mW, with no
       breakdown by group, unit, macro or clock.
     - Serious
     - The sign-off power of the busy and idle windows, and a breakdown of
       the per-instance figures by unit, macro, clock domain and gate, with
       each gate's enable rate.
     - ``signoff/ifp_power_busy.toml``, ``signoff/ifp_power_idle.toml``,
       ``scripts/power_breakdown.py``; run record *Power*
   * - G3
     - The twiddle memory was read once per butterfly, 2,304 times a pixel,
       although a pass needs only ``256 >> s`` twiddles. It took 2.25 mW of
       31.47 (release 1.2).
     - Moderate
     - RTL: a pass takes its butterflies in rotated order, so those that
       share a twiddle follow each other and the twiddle is read once for
       them (511 reads a pixel).
     - The testbench (bit-exact spectra); SRAM access counts of the rate
       power bench
   * - G4
     - An unload read enabled both banks of the FFT pair, and one word was
       thrown away: 64 extra reads a bank and pixel.
     - Minor
     - RTL: only the bank that holds the bin is enabled.
     - The testbench; SRAM access counts of the rate power bench
   * - G5
     - Ingest's gate was open 69% of the busy window, the resampler's 93%
       and nonlin's 92%, because their enables held while they waited for a
       free set or for the FFT. Ingest works about 12% of a tile's time.
     - Moderate
     - RTL: the enables drop while a unit waits with nothing to change, and
       the resampler's valid into nonlin counts only with its enable.
     - The testbench at every run; ``make proofs`` (the ingest commit proof
       runs with the new gating); run record *Power*
   * - G6
     - The duty-cycle distortion of ``clk_core`` was 39.8 ps against the
       40 ps budget, 0.2 ps to spare, from resize rules chosen on one
       layout. The worst sinks were the spectrum FIFO words behind two gates
       (-31 ps full, -40 ps low).
     - Serious
     - RTL: the FIFO words and write pointer take their gates from the free
       core clock, so no sink is behind two gates. Flow: a stage measures
       every layout after the tree in both modes and sizes the root, gate
       head and leaf cells to centre each branch. Limit now 35 ps.
     - ``make check-clock`` (35 ps); run record *Duty-cycle distortion of
       clk_core*
   * - G7
     - Three scan outputs (``scan_out[1]``, ``[6]``, ``[7]``) and four
       spectrum outputs had no buffer at their pin, because repair had
       replaced those buffers, and 36 output pins were driven by hold delay
       cells.
     - Minor
     - After placement repair, every output port without a buffer next to
       its pin gets one, found by the port and not by name, and every port
       buffer and pin net is kept from later repair.
     - ``make check-port-buffers`` (with an inverted buffer refused);
       ``make check-views``. Buffers at the pins alone left the timing
       models 10.2 to 11.2 ps from the flat block at ``scan_out[5]`` and
       ``[6]`` in mode low, from slow edges further up the chains (a repair
       inv_1 into 175 fF, a chain end flop into 88 fF). The flow now makes
       such cells size 4, gives such a flop the stronger drive and puts a
       buf_8 next to a far driver; release 1.3 reads 9.0 ps (run record
       *Closure*, section *Release 1.3 trials*).
   * - G8
     - The run records gave no worst paths for the released layout.
     - Minor
     - The release record lists the three worst setup and hold paths of
       each mode and corner, with what dominates each.
     - ``scripts/worst_paths.py``; run record *Release 1.3*
   * - G9
     - The power recovery cut the busy load by 28% while the idle power
       stayed at 2.8 mW, most of it in the ungated clock trees, so the idle
       ratio rose from 11.13% to 15.68% of full load, over the 15% limit.
     - Serious
     - Closed at 44735ee. The ungated leaves are made size 4 after the tree
       (15.12%). Making every ungated clk_core tree cell smaller broke the
       duty-cycle figure (120 ps), and leaves down to size 2 gave 15.10%.
       The ungated clk_fab tree, whose chains of single-load size 8 cells
       delay its ungated registers, is now sized by its edges: 13.95% on
       the release layout (run closure-6).
     - ``make power-ratio``; run record *Closure*, section *Release 1.3
       trials*

Review of the 133 MHz speed grade
---------------------------------

The plan's section *The 133 MHz speed grade* was reviewed against the
requirements and the worst-path record of release 1.3, by recomputing its
budgets and working cases through it. The review was made after the first
trial layout of the grade (run signoff-14a), not before it. The derived
periods, uncertainties and crossing bounds, the 30 failing endpoints and the
POS row of the margin table were recomputed and agree.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - At 7.5 ns the ``clk_ref`` high phase is 3.75 ns, so the requirements'
       4.1 ns minimum pulse of ``clk_core`` fails on every cycle, and the plan
       sets 3.69 ns in its place. Its split of the 60 ps of room gives the
       block 35 ps and the pin 25 ps, while the plan's duty-cycle budget is
       40 ps, which would leave 20 ps at the pin. Nothing times the pin's
       share, and the SRAM clock pins' own pulse limits were not checked.
     - Serious
     - The 4.1 ns target stays met at 120 MHz and is stated as not met at
       the grade, which takes 3.69 ns (the README's grade table and the
       integration notes). The 35 ps is the limit of the clock check on the
       sign-off parasitics, where the 40 ps budget was the estimate's, so the
       pin keeps 25 ps only while the block measures 35 ps or less; the
       grade measures 31.4 ps. The macros' Liberty asks a pulse of 0.4 ns.
       The pin's share is not timed, because ``clk_ref`` keeps an ideal
       waveform at both grades.
     - ``make rate-switch-routed GRADE=133`` (3.69 ns, 2,000 switches at
       both corners); ``make check-clock GRADE=133``; run record *Speed
       grade at 133 MHz*
   * - V2
     - The read table did not add up for seven macros: budget, credit and
       derated skew gave CT0 0.339 ns where its slack is 0.112 ns, and the
       FFT banks 0.50 to 0.65 ns too much. The margin before skew of CT0 and
       CAL0 was taken from those slacks.
     - Serious
     - The table left out the data path from the macro's output to the read
       register (a repair buffer of 0.227 ns at CT0, 0.154 ns at CAL0, up to
       0.65 ns of logic at the FFT banks). It now has a column of its own,
       and the report script rebuilds every slack from its figures and stops
       on a difference over 1 ps. It was seen to refuse a report with one
       access altered by 10 ps and one with a setup altered by 10 ps.
     - ``scripts/macro_margins.py``; run grade-margins-1
   * - V3
     - The skew at POS is one fixed move sized on the 1.3 tree, while the
       grade builds a tree of its own. POS needs a lead of about 0.1 ns
       without derates; the move gave 0.14 ns in the flow's estimate. CT0
       would not close by the same move if its tree lost its order, and the
       duty-cycle stage runs after the move and can shift the arrivals.
     - Serious
     - Each read is judged on the grade's routed layout by its sign-off
       slack, with the lead measured there (run record *Speed grade at 133
       MHz*, table of the grade's reads). On the grade's layout the POS read
       has +0.109 ns and every other read more, CT0 keeps its order, and the
       check of the clock tree counts the moved pin in the skew. No margin
       beyond zero slack is asked, and the move is not sized for each macro.
     - Sign-off timing of ``ifp_133``; ``make check-clock GRADE=133``;
       run grade-margins-2
   * - V4
     - Static IR drop follows the current, which grows by 8.333/7.5 at the
       grade, and the plan did not rescale the 1.3 figure.
     - Moderate
     - The grade's sign-off IR check runs with the grade's own activity at
       7.5 ns: 0.042% on VDD and 0.036% on VSS (run grade-record-1),
       against 0.037% and 0.036% at 120 MHz.
     - Sign-off IR check of ``ifp_133``
   * - V5
     - Smaller points: ``clk_half`` was given as 16.666 ns in one table and
       16.667 ns in another; the derates cost POS 0.105 ns net of the credit,
       not 0.2 ns; the grade differs from the 120 MHz level in its flow
       settings and scan order too, not in one number.
     - Minor
     - The plan's text is corrected. Both tables derive ``clk_half`` as twice
       the period, and the uncertainty of 16.666 ns is 0.5 ns.
     - Sign-off sdc check of ``ifp`` and ``ifp_133``

Found in reading release 1.3
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The 1.3 record puts the POS macro's clock pin 0.23 ns after its read
       register's, which reads as a tree fault. Without derates the two pins
       are 0.03 ns apart, and most of the 0.23 ns is the 5% derate on the
       clock paths below the shared point.
     - Moderate
     - The condition for a read is its sign-off slack. The margin table gives
       the arrivals with and without derates side by side.
     - Runs grade-measure-2 and grade-margins-1
   * - H2
     - The 4.1 ns minimum pulse cannot hold at 7.5 ns.
     - Serious
     - As V1.
     - As V1
   * - H3
     - The crossings, ``rst_ref_n`` and the scan crossings were bounded by
       8.333 ns written out in five places, which a faster ``clk_ref`` would
       leave one period too long.
     - Moderate
     - Every bound is one ``clk_ref`` period, derived in the constraints, and
       the specification's limits hold every ``set_max_delay`` to it.
     - Sign-off sdc check (8.333 ns at ``ifp``, 7.5 ns at ``ifp_133``)
   * - H4
     - 3% of 8.333 ns is 0.24999 ns, under the specification's 0.25 ns, so a
       derived uncertainty that is only rounded to the femtosecond fails the
       sdc check.
     - Minor
     - Each derived uncertainty is rounded up to the next picosecond.
     - Sign-off sdc check of ``ifp`` (34 of 34 items, 0.25 ns)
   * - H5
     - The cell ceiling of 66,000 was multiplied by a size ratio of 1.5.
     - Minor
     - The specification's limits now give a ratio of 1.0. The size check
       counts 31,987 logic cells, buffers and ties aside, against 66,000.
     - Sign-off size check
   * - H6
     - The release 1.3 runs at the release commit reused the build of an
       earlier commit.
     - Moderate
     - Release 1.4 is made from a clean checkout of its release commit with
       an empty ``build/``.
     - Run record *Release 1.4*
   * - H7
     - The README gave 33,239 cells and 42 spare modules in its opening and
       33,264 and 43 in its table.
     - Minor
     - Both give 33,264 cells after synthesis (the sign-off size check) and
       43 spare modules (the floorplan check), with their runs.
     - README
   * - H8
     - The integration notes said that the timer reads a rarely enabled
       macro's power low but gave the chip no bound.
     - Moderate
     - An upper figure for the macros, from the measured accesses and each
       macro's energy per access in its typical Liberty, stands beside the
       timer's figure at both grades.
     - ``scripts/macro_power_bound.py``; integration notes, section *Power
       budget*
   * - H9
     - From an empty ``build/`` the sign-off of the metal revision failed its
       size, equivalence and gate-level checks, because nothing built the
       revision's reference netlist (run signoff-14a).
     - Moderate
     - ``make eco`` builds that netlist first.
     - ``make signoff``; run record *Release 1.4*
   * - H10
     - On the grade's first layout one spectrum port buffer lay 144 um from
       its pin, carried there by legalization after the tree.
     - Minor
     - After the tree's last legalization, a port buffer more than 70 um
       from its pin goes back to it.
     - ``make check-port-buffers GRADE=133``
   * - H11
     - On the grade's first layout the duty-cycle distortion was 51.8 ps in
       mode full at the slow corner, from a delay chain of four buf_8 cells
       at about 10 fF above 49 ungated registers, and from a buf_4 feeding a
       unit gate alone.
     - Serious
     - Where the gate heads leave the target missed, the duty-cycle stage
       sizes the cells above each sink still more than 20 ps off the centre:
       31.4 ps at the grade. The 120 MHz layout meets its target before this
       pass and is unchanged.
     - ``make check-clock GRADE=133``

Review of the square derivative
-------------------------------

The plan's section *The square derivative* was reviewed against the
requirements and the records of release 1.4, by a reviewer who took no part
in it. The reviewer recomputed the outline, every macro place and channel
width, the pin capacity of each edge, the macros' pin sides from their LEF
views, the read strips, the FFT loop's geometry, the grid's stripes and feed
points, and the insertion estimate, and found those figures right but for
the cases below. The review was committed before the derivative's first
layout. Trial runs of the flow on the derivative were made before it, and
their findings are in the next table. Rows Q1, Q2, Q4 and Q5 are cases
raised on the floorplan generator's rules and on release 1.4 before the
section was written. The review's own cases are Q3 and Q6 to Q8.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - TW has no legal place between CT1 and CAL1: the gap is 285 um, 205 um
       between halos, for a 416.64 um macro. The generator of release 1.4
       puts it 140 um above the core's south edge, over both macros, and
       does not notice, because it checks no pair that includes TW.
     - Serious
     - Where TW does not fit between the south pair, it goes 140 um above
       them (a halo and a 30 um read strip for each side), with the FFT
       block above it. The generator checks every pair of macros for
       overlap and two halos and every macro for the core, and stops on a
       violation.
     - ``make check-floorplan``, which runs the generator on an arrangement
       with TW sunk into the south pair and must see it stop; floorplan
       check of ``ifp_square``
   * - Q2
     - POS moved down by one channel (80 um) lies under 21 of the 64
       read-data pins of CT0 and of CAL0, the two tightest 512x64 reads, and
       its halo seals the north pocket to about 205 x 232 um for the 98 AHB
       pins.
     - Serious
     - POS stands 140 um below the north pair (halo, read strip, 30 um of
       rows for the register bus, halo), so the strips of CT0 and CAL0 are
       clear, and the north pair stands 100 um below the north edge, so the
       AHB pins have the whole edge.
     - Floorplan check of ``ifp_square``; the sign-off slack of the CT0 and
       CAL0 reads on the derivative's tree (run record *Square derivative*)
   * - Q3
     - The derivative's 1:1 outline departs from the requirements' 1.5:1
       rectangle. Read against the requirements alone, the level either
       fails the outline or relaxes it.
     - Serious
     - The departure is by design, at the die area and utilization of
       ``ifp``, and is the derivative's own figure: its specification's
       limits give an outline of 0.99 to 1.01 and the die area band of
       ``ifp``. ``ifp``, ``ifp_133`` and ``ifp_eco`` keep 1.5:1. The plan,
       this table and the README's table of the derivative say so.
     - Sign-off goals ``die_aspect_ratio`` and ``die_area_um2`` at every
       level
   * - Q4
     - The IR-drop feed points are one file, generated for the 1.5:1 grid.
       Over a 1,875 um die, 7 of its 38 VDD columns lie outside the die,
       and its rows stop 345 to 435 um short of the top.
     - Serious
     - Each level has its own feed-point file, written from its own placed
       grid with the chip's straps at ``ifp``'s pitch and direction, and
       checked against that grid by every ``make signoff``. The integration
       notes give both.
     - ``make signoff`` (feed points checked against each level's placed
       grid); the IR-drop check of ``ifp_square``
   * - Q5
     - At release 1.4 ``make signoff`` ran the two grades on CPU sets 0-7
       and 7-14, 16 threads on 15 CPUs, and the early runs and own checks
       were not pinned. CI ran 18 threads on 15 CPUs. Runs side by side
       then slow each other, and a run's time does not repeat.
     - Minor
     - ``make signoff`` runs two waves on disjoint sets, 0-7 with 8 threads
       and 8-14 with 7 (``ifp`` beside ``ifp_square``, then ``ifp_133``
       beside ``ifp_eco``), with synthesis, the early runs and the own
       checks pinned to their level's set. CI pins its function checks,
       layout steps and model checks to 0-5, 6-10 and 11-14, and logs the
       time of each step.
     - ``make signoff`` and ``.ci/run``, run record *Release 1.5*
   * - Q6
     - The insertion estimate took the north strip's registers as the
       farthest sinks. They are ``u_ahb``'s, on ``clk_fab``, which has no
       insertion limit. The farthest ``clk_core`` sinks are CT0's and
       CAL0's far-end read registers, 2,434 um from ``clk_ref`` against
       2,401 um at ``ifp``.
     - Minor
     - The plan names those registers and gives 2.16 ns and 2.64 ns, scaled
       from ``ifp``'s 2.132 ns and 2.599 ns.
     - ``make check-clock LEVEL=ifp_square``
   * - Q7
     - Moving the north pair down does not give the register bus a second
       way out: no signal crosses a 512x64 macro north to south, so every
       wire still passes the 285.44 um opening between CT0 and CAL0 and an
       8-row band below it. The resampler's band is 86 um of rows beside
       POS's read strip, not 116 um.
     - Minor
     - The plan gives the move's real reason (full pin pitch, rows for the
       port buffers), keeps ``u_ahb`` next to the opening, and gives 86 um.
     - Global-route congestion over the opening and the band (run record
       *Square derivative*)
   * - Q8
     - The plan gave the corner gap as 285.76 um (it is 285.44 um with the
       east pair on the site grid), said POS lies under no read pin of CT0
       or CAL0 (17 of each lie above it), and said POS sits in the gap at
       ``ifp`` (it sits below it).
     - Minor
     - The three statements are corrected. The read pins over POS keep
       their strips clear, with 30 um of rows to POS's halo.
     - Floorplan check of ``ifp_square`` (halos and read strips)

Found in the derivative's layout
--------------------------------

These cases came up in the trial layouts of the derivative, runs square-1 to
square-10 (run record *Square derivative*).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q9
     - The output buffer of ``irq``, the last north pin, lay 236 um from a
       spare module (limit 200 um). The modules are placed from the cells of
       global placement, and the north strip held no cell there yet, since
       the output buffers are added later.
     - Serious
     - On the derivative the spare-cell cover counts every port pin as a
       cell. ``ifp``'s cover is unchanged, and its pins were in reach.
     - ``make check-floorplan LEVEL=ifp_square``
   * - Q10
     - With the port pins in the cover, one spare flop took ``clk_ref`` as
       its clock, and the clock unit's root then had 17 registers. Split
       into two buffers, one drove 9 loads against the kit's limit of 8, and
       the flow stopped after the tree.
     - Serious
     - The root takes as many buffers as the limit of 8 loads needs (two at
       ``ifp``, three here).
     - The flow's fanout check after the tree, ``make signoff``
   * - Q11
     - The FFT butterfly is placed in the wide rows beside TW, below the
       banks, and its wires to the banks' pin edges cross the 80 um gap
       between FFT2 and FFT3: 1,023 global-route overflows (square-1), 860
       of them in that gap, against 5 at ``ifp``.
     - Minor
     - Three layouts were tried and none cleared it: the FFT logic kept in
       the channel (square-2, 15,172 overflows and -1.71 ns), the gap
       widened to 160 um (square-3, 1,793) and TW facing north with its
       read strip under the gap (square-4, 1,225). The detailed router
       clears the overflow in every case with no violation, and sign-off
       timing is met, so the derivative keeps TW facing north and the
       overflow stands, listed as open.
     - Global-route congestion report of each run; sign-off DRC and slack
   * - Q12
     - With TW facing south (square-1) the shift-mode hold from
       ``u_ahb.k0_toggle`` to the first stage of its synchronizer missed by
       16 ps at the fast corner, where the flow read +0.100 ns: the
       capturing leaf's wire came out 0.25 ns long in the sign-off
       extraction.
     - Minor
     - Not repaired on that layout. The layouts with TW facing north
       (square-4 and square-5) meet every hold at sign-off, and the latter
       is the one kept.
     - Sign-off slack of ``ifp_square``
   * - Q13
     - On square-4 the spare module put on TW's read strip was carried
       137 um off it by legalization, which leaves the strip to the read
       registers, and TW's read registers were then 235 um from a module.
     - Serious
     - On the derivative no module is put on a placement region (the read
       strips and the clock unit). ``ifp``'s cover is unchanged: its module
       on TW's strip also moves, and its check passes.
     - ``make check-floorplan LEVEL=ifp_square``
   * - Q14
     - On square-5, the layout of release 1.5's first record, the ``clk_core`` skew with the SRAM
       clock pins is 0.668 ns at the slow corner, against 0.6 ns. The
       duty-cycle stage's chain pass sized two inverters above the
       butterfly's registers from inv_8 to inv_2, which met the duty-cycle
       limit (27.3 and 31.0 ps) and delayed 24 to 64 registers by 0.3 ns.
     - Serious
     - Bounding the delay that the chain pass may add met the skew and
       missed the duty cycle: 40 ps gave 0.508 ns and 50.4 ps (square-6),
       100 ps gave 0.529 ns and 48.1 ps (square-7). The earliest sinks were
       the SRAM clock pins (1.882 to 2.011 ns against 2.05 ns for the
       earliest register), so the derivative keeps the chain pass and then
       gives each SRAM pin more than 0.5 ns before the latest sink one
       buffer more: five pins, 0.135 ns later. Square-10: skew 0.532 ns,
       duty 26.2 and 33.4 ps. Closed; listed as pending at release 1.5's
       first record.
     - ``make check-clock LEVEL=ifp_square``
   * - Q15
     - On square-5 the mode-low timing model gave ``scan_out[5]`` 11.9 ps
       less setup slack than the flat block, over the view check's 10 ps,
       and every scan output 7 to 12 ps less. The scan outputs are the only
       outputs that ``clk_core`` launches. The model takes a ramp at the
       ``clk_ref`` pin and adds the slew of the pin's net (five cells,
       43.5 fF), where the flat block times the chip's driver on that net:
       15 ps on the arc.
     - Minor
     - On the derivative the ``clk_ref`` pin drives one buffer beside it,
       and the net at the pin is a stub. Square-8 (sg13g2_buf_16): within
       3.8 ps; square-10 (sg13g2_buf_2): within 7.3 ps. Closed; listed as
       pending at release 1.5's first record. ``ifp``'s models agree within
       8.9 ps without the buffer and are unchanged.
     - ``make check-liberty LEVEL=ifp_square``
   * - Q16
     - The sg13g2_buf_16 at the ``clk_ref`` pin (square-8) put mode low
       21.1 ps from mode full in the duty-cycle stage's measure, against
       9.8 ps without it, and mode low missed its limit at 43.0 ps: the
       buffer's rising and falling delays differ, which moves mode full
       (through the ``clk_ref`` gate) and not mode low (the divider acts on
       rising edges only).
     - Serious
     - The size at the pin was measured on square-8's tree (buf_8
       22.3 ps, buf_4 -12.1 ps, buf_2 10.1 ps), and the derivative takes
       the sg13g2_buf_2. Square-10: 26.2 and 33.4 ps.
     - ``make check-clock LEVEL=ifp_square``

Metal revision 2
----------------

The first cases were raised on the change request and on the design before
the plan's section *Metal revision 2* was written. The first three are
weaknesses of the base (revisions 0 and 1) that the change removes, and the
interface document lists them for the silicon that carries them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Drops closer together than about one ``clk_fab`` period merge in the
       crossing. Each drop toggles ``drop_toggle`` in ``clk_core`` and the
       register file sees the toggle through a two-flop synchronizer and an
       edge compare, so two toggles between two ``clk_fab`` edges cancel. One-beat
       malformed tiles drop on consecutive core cycles at full rate (8.33 ns
       against 10 ns) and after a low-to-full switch with the frame FIFO
       full, and such a run is counted short.
     - Serious
     - Ingest takes no beat in the cycle after a drop (``drop_event_pulse``
       holds ``in_ready`` low and masks ``in_valid`` at the ingest), so drop
       events are at least two core cycles apart, 16.7 ns at 120 MHz and
       15 ns at 133 MHz.
     - ``test=drop_accounting`` (back-to-back one-beat tiles at full rate
       and after a low-to-full switch)
   * - M2
     - A drop between software's read of ``DROP_COUNT`` and its clearing
       write is lost: the read returns the count at the end of its address
       phase and the write clears it in its data phase, tens of cycles later
       for a real CPU. A drop in the write's own cycle is lost as well.
     - Serious
     - ``DROP_COUNT`` clears on a read, with the drop of the read's own cycle
       returned, and writes to it are ignored.
     - ``test=drop_accounting`` (a drop at each cycle offset between two
       reads, a write that changes nothing)
   * - M3
     - A drop that finds the count at 0xFFFF leaves no trace but
       ``IRQ_STATUS.DROP``.
     - Minor
     - ``DROP_LOST`` (``IRQ_STATUS`` bit 2, W1C) with its enable at
       ``IRQ_ENABLE`` bit 2.
     - ``test=drop_accounting`` (saturation with real tiles, the drop that
       meets the read, W1C against an event)
   * - M4
     - A spare flop's clock joins the clock net of the nearest functional
       flop, which near the register file may be a gated net (the count has
       its own gate) or ``clk_core``. A new flop on a gated net loses edges.
     - Serious
     - Each new flop's clock must come from the ``irq`` register's root, the
       ungated ``clk_fab`` tree. The near module's flop is on such a leaf at
       every mask set. The data module's flop is on a gated leaf, so the
       change script moves its clock pin to the nearest ungated ``clk_fab``
       leaf with a load in hand, and the clock checks run again.
     - The eco log's clock lines, ``make check-clock`` and sign-off's
       ``clocks`` at each ECO level
   * - M5
     - The spare flop's ``RESET_B`` is tied high, but the new bits must reset
       with the register file.
     - Serious
     - The change script moves ``RESET_B`` to the nearest leaf of the
       ``irq`` register's reset tree.
     - Sign-off's recovery and removal (``slack``) and the four-state run on
       each changed routed netlist
   * - M6
     - The spare flops are outside the scan chains, so ``DROP_LOST`` and
       ``IRQ_ENABLE[2]`` are not scan-testable.
     - Minor
     - Listed in the integration notes and the plan's scan section. The
       eight chains are kept bit-exact.
     - ``make scan-shift`` at each ECO level
   * - M7
     - The read-back into ``ahb_hrdata[2]`` and the read decode are launched
       from AHB inputs with a 5.5 ns input delay. Their slack is about 1.6 ns
       at ``ifp`` and 1.36 ns at ``ifp_square``, and the rehearsal lost 0.45 ns on
       one 145 um detour to a spare.
     - Serious
     - The address phase's terms take the module nearest the register file,
       at most three gate levels, and the read strobe is registered so that
       the count's clear and gate enable keep their base paths. The
       data-phase terms take the second module.
     - Sign-off's ``slack`` and ``make eco-paths`` (before and after) at each
       ECO level
   * - M8
     - The change needs two flops and about twenty gates, more than one
       module holds (one flop, two NAND2).
     - Minor
     - Four modules on each mask set, chosen as data for each mask set
       (``flow/eco_revision_2_spares.tcl``), with the two-input functions
       taken by OAI21 and MUX2 where the module's own gates run out.
     - ``make eco-check`` (spare use and base layers)

The section was then reviewed by working the change through each mask set
on the RTL patch, the change script and the first trial layouts of the
three ECO levels: spare reach, the clock and reset nets of the new flops,
the timing of the new paths in every mode at both corners, the coincident
events of the count, the reset of each domain and scan. The RTL patch, the
gate-level change and the clocks and resets of the new flops were found to
meet the requirements. These cases were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M9
     - The bench had no test of revision 2. ``+test=regs`` and
       ``+test=malformed`` pass on the patched RTL unchanged, because the
       bench's interrupt mask is 0x3 and its write to ``DROP_COUNT`` before
       an expected 0 passes only because the read before it cleared the
       count. Clear-on-read, ``DROP_LOST``, ``IRQ_ENABLE[2]`` and every
       coincident case were untested, and mutants of the new lines would
       survive. A separate top-level run of back-to-back one-beat malformed
       tiles counted 240 of 400 drops on the base RTL (320 of 400 after a
       low-to-full switch with the FIFO full) and 400 of 400 on the patched
       RTL.
     - Serious
     - The bench patch ``eco/revision_2_bench.patch`` adapts the existing
       runs to revision 2 and adds ``+test=drop_accounting`` with every
       case of the interface document's *Metal revisions*.
     - ``test=drop_accounting`` on the patched RTL, its synthesized netlist
       (sign-off ``gatesim``) and sign-off ``mutants`` at each ECO level
   * - M10
     - The interface document did not describe revision 2: ``DROP_COUNT``
       was cleared by any write, ``IRQ_STATUS`` and ``IRQ_ENABLE`` had two
       bits, and *Requests that meet* gave the base's outcome for a write
       meeting a drop. The plan cited a section that did not exist.
     - Serious
     - Revision-2 rows beside the base's in *Register map*, a subsection
       *Metal revisions* with the base's weaknesses, and the revision-2
       outcomes in *Requests that meet*.
     - ``test=drop_accounting``, written from that text
   * - M11
     - ``make eco-paths`` took the first path group returned for each
       endpoint. At ``ahb_hrdata[2]`` that was the twiddle crossing's group
       (5.720 ns), while the bus path to it, the change's worst, went
       unreported: 1.375 ns on ``ifp``, 1.515 ns on ``ifp_133`` and 0.975 ns
       on ``ifp_square`` (flow parasitics, mode low), where the near module
       lies about 200 um from the read-back cells and ``_56676_``
       (a221oi_1) drives 22 fF with a 0.505 ns slew.
     - Serious
     - The check takes the least slack over every path group and also
       times ``ahb_hrdata[0]`` and the stream FIFO's two gate enables. The
       module nearest the read-back on ``ifp_square`` is the data module,
       whose MUX2 and AOI21 the change needs, so the detour stays, with the
       slack recorded.
     - ``make eco-paths`` and sign-off ``slack`` at each ECO level
   * - M12
     - The change script judged each candidate clock or reset net by the
       first sink it met in the instance list, so the choice and its
       reported distance depended on instance order.
     - Minor
     - Each net is judged once and placed by its sink nearest to the flop.
     - The eco log of each ECO level
   * - M13
     - At the grade the data flop's clock stub (230 um after the fix of
       M12) raises the slew on its leaf from 0.063 to 0.144 ns and moves the
       other sinks of that leaf (``k0_wait``) by up to 69 ps, near the
       0.15 ns edge rule to which the ungated ``clk_fab`` tree was sized.
     - Minor
     - Kept: sign-off's clock and electrical checks pass. Listed in the run
       record.
     - Sign-off ``clocks`` and ``electrical``, ``make check-clock`` at
       ``ifp_133_eco``
   * - M14
     - The "before" figures of ``ifp`` were taken on the base layout, not on
       metal revision 1.
     - Minor
     - Stated as such: revision 1 differs from the base only in the wiring
       of the ``ID`` tie cells.
     - ``make eco-paths LEVEL=ifp_eco``
   * - M15
     - The first version of ``test=drop_accounting`` expected ``rst_ref_n``
       to clear ``DROP_LOST``, against the interface document (*Resets*: the
       register file survives ``rst_ref_n``), and failed on the patched RTL
       with ``IRQ_STATUS`` reading 0x0000_0005 after the reset.
     - Minor
     - The run now checks that ``DROP_LOST``, ``IRQ_ENABLE[2]`` and the full
       count survive ``rst_ref_n`` and that ``rst_fab_n`` clears them.
     - ``test=drop_accounting``

Metal revision 3
----------------

The first case was raised on the released design, where an RTL run that
swept a reset across twiddle writes showed the core reset falling 0.09 ns
before the memory's write edge. M17 to M19 were found while the change was
made, by reasoning and by the unit bench of the bridge. M20 to M27 come from
an independent review of the plan's section *Metal revision 3*, its RTL
patch, its change script and its path check, with static timing of the
changed layouts and RTL runs of its own, and M29 from the first release
run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M16
     - A core reset (``rst_ref_n`` or ``rst_fab_n``) clears the core
       registers at once, at any moment of a ``clk_core`` cycle. The
       bridge's ``access``, ``access_write``, ``access_addr`` and
       ``access_wdata`` reach the twiddle memory's enable, write enable,
       address, data and gate enable through logic alone, so a clear just
       before the write edge can write a mixed address or data and damage a
       twiddle other than the one written. Static timing sees the path only
       as a crossing bounded by one ``clk_ref`` period.
     - Serious
     - The core reset synchronizer samples ``core_reset_req`` on its data
       input, so the core reset is asserted on the second ``clk_core`` edge
       after the request, and ``access_write``, ``access_addr`` and
       ``access_wdata`` lose their clear.
     - ``make twiddle-reset`` (fails on the RTL before the mend), ``make
       reset-paths`` at each ECO level
   * - M17
     - A mend in the bridge alone (``access`` cleared by a copy of the core
       reset synchronized to ``clk_core``, the other three without a clear)
       leaves ``access``'s data input on ``fft_idle`` and the ``TW_HOLD``
       synchronizer, which the core reset still clears at once. A clear
       between edges can then leave ``access`` metastable, with the address
       select between the bridge and the FFT.
     - Serious
     - Mend at the core reset synchronizer as well (M16), so that no core
       register clears between edges.
     - ``make reset-paths``: no path through the core reset into a memory
       starts outside ``clk_core``
   * - M18
     - With the core reset two edges late, a fabric reset that clears the
       held twiddle request (``tw_req_addr``, ``tw_req_write``,
       ``tw_req_wdata``) while the core takes it gives ``access`` a mixed
       request, which the memory writes on the next edge, before the core
       reset. The unit bench's first version caught the core taking a
       request whose held data the fabric reset was clearing, 0.041 ns
       before the capture edge.
     - Serious
     - The 41 held request registers lose their clear. A toggle change that
       a reset makes leaves with ``core_reset_req``, and the core reset then
       clears ``access`` before the write edge.
     - ``make twiddle-reset`` (held request still at the capture edge),
       ``make reset-paths`` (no path from ``rst_fab_n`` through the held
       request's clear into the bridge's capture registers)
   * - M19
     - Sign-off times no path through a register's clear, so the new
       assertion paths from the synchronizer through the core's clears into
       the memories are not checked by it.
     - Serious
     - An own check times them with the clear arcs enabled, in both
       functional modes at both corners with the sign-off parasitics, and
       refuses the mask set's own layout.
     - ``make reset-paths`` at each ECO level
   * - M20
     - The core reset tree, built by repair for the release, reaches
       registers up to 7.7 ns after the edge at the slow corner. Enables of
       several scratch memories (CT0, CT1, CAL1, FFT0 and FFT2 on ``ifp``,
       eight of nine on ``ifp_square``, the FFT banks, CT1 and CAL1 on
       ``ifp_133``) then
       change after the next edge's setup time in mode full, while the
       documents said that no memory input changes between edges.
     - Serious
     - Kept for the scratch memories, which hold only tiles in flight that
       the reset flushes and are written again before they are read; the
       documents now claim the edge rule for the twiddle memory alone and
       give the others' figures.
     - ``make reset-paths`` (reported per memory), plan section *Metal
       revision 3*
   * - M21
     - On ``ifp_square`` the twiddle memory's ``A_WEN`` missed setup by
       0.46 ns at the slow corner, through the late clear of
       ``access_write``, although ``access``, whose clear arrives in time,
       holds it low.
     - Serious
     - ``access_write``, ``access_addr`` and ``access_wdata`` lose their
       clear (M16), so only ``access`` and the FFT's read registers carry
       the reset into the memory.
     - ``make reset-paths LEVEL=ifp_square_eco``
   * - M22
     - The path check did not time the twiddle memory's port clock gate
       enable, which the rule names.
     - Minor
     - Its ``GATE`` pin is judged with the memory.
     - ``make reset-paths``
   * - M23
     - The path check's run on the mask set's own layout passed as refused
       for any failure, not only for the clear from ``clk_fab``.
     - Minor
     - The refusal must name paths from ``rst_fab_n``.
     - ``make reset-paths``
   * - M24
     - Where the previous access left the request toggle at 1, a reset
       makes a toggle change with a new address and the old data held. Only
       the difference between the two crossings of the toggle and of
       ``core_reset_req`` keeps the core from writing it (damage seen in an
       RTL run with 12 ns added to the reset's crossing, none with 8.2 ns).
     - Minor
     - The check bounds the core reset's crossing to half a ``clk_ref``
       period after the toggle's, from ``core_hold``'s edge and from
       ``rst_fab_n``; on the layouts the core reset's crossing is 0.1 to
       2.4 ns the later (run revision-3-4).
     - ``make reset-paths``
   * - M25
     - The bench has no reset during a rate switch, no case with both resets
       together, no random start state and no metastability, and its
       memory model writes only on the edge, so the RTL before the mend
       fails on the pin check alone.
     - Minor
     - Listed as the bench's weaknesses (run record *Metal revision 3*).
     - Not covered
   * - M26
     - At power-up with ``rst_fab_n`` alone the core stays unknown in
       four-state simulation, because the clock unit is reset by
       ``rst_ref_n`` only and the core reset now needs ``clk_core``. From
       random two-state starts it settled within 62.5 ns in 8 seeds.
     - Minor
     - The integration notes ask for both resets at power-up.
     - ``make four-state-routed`` (both resets)
   * - M27
     - The change script could log a change that did less than planned (an
       ``ID`` bit with no load moved) without an error.
     - Minor
     - It ends by checking its result: the stages sample the clear, every
       listed clear is held high, and each ``ID`` bit reads from the tie
       cell of its value alone.
     - The eco log's last line at each ECO level
   * - M28
     - The core runs two more ``clk_core`` cycles after ``core_reset_req``
       rises. Events, spectrum words and twiddle answers of those cycles
       cross to the fabric side, and the frame FIFO's read side keeps
       popping words that the fabric side is clearing.
     - Minor
     - The fabric side ignores event toggles, clears its FIFO halves and
       sends no twiddle request while ``core_hold`` is high, from one cycle
       before the request until the core is seen running again; the core's
       FIFO halves are cleared by the core reset that follows.
     - The bench's reset runs (``test=reset_ref``, ``test=reset_fab``,
       ``test=reset_both``, ``test=rate_reset``) in sign-off's ``bench`` on
       the RTL of metal revision 3 at each ECO level
   * - M29
     - The change script took constants from the nearest free spare cells
       without a limit on distance. At ``ifp_133_eco`` a NOR2 774 um away
       held seven of ``u_twiddle.access_addr``'s clears, and sign-off's
       ``electrical`` refused the slew at their pins (2.79 ns against
       2.507 ns, run release-1.7a).
     - Serious
     - Every pin within 400 um of its constant and each net within a 450 um
       box, NAND2 cells with a low input taken as constants too, the
       scarcest pins served first, and an error where none is in reach.
     - Sign-off's ``electrical`` at each ECO level (release-1.7)
