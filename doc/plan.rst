Stangeria-IFP plan
==================

Stangeria-IFP is the frame processor of a geostationary infrared sounder. It
takes tiles of four detector pixels, resamples each pixel's interferogram onto
a uniform path-difference grid, corrects detector nonlinearity, transforms it
with a 512-point FFT and calibrates 128 bins of the spectrum. The block is
implemented flat on IHP SG13G2, about 33,000 cells and ten SRAM macros, and
closes at 120 MHz. What is seen at the ports and registers is given in the
interface document. This page is the specification of the inside: units,
arithmetic, clocks, resets, floorplan and constraints.

Data path
---------

.. code-block:: text

   frm_* --> stream_in --> ingest --> CT0/CT1, POS, CAL0/CAL1, tile contexts
   (clk_fab)  (FIFO)                      |
                                          v
             resampler --> nonlin --> fft (FFT0..3, TW) --> spectral --> stream_out --> spc_*
                                                                  ^           (FIFO)   (clk_fab)
                                                             CAL0/CAL1

All units between the two FIFOs run on ``clk_core``. Every unit passes data
with a valid and ready handshake, so a stalled spectrum stream backs up through
every stage and nothing is lost.

Hierarchy
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Instance
     - Module
     - Function
   * - ``u_clocks``
     - ``ifp_clock_unit``
     - Divider, glitch-free mux, test clock muxes
   * - ``u_resets``
     - ``ifp_reset_ctrl``
     - Reset synchronizers and the core reset handshake
   * - ``u_ahb``
     - ``ifp_ahb_regs``
     - AHB-Lite slave, register file, interrupt, fabric half of the twiddle bridge
   * - ``u_stream_in``
     - ``ifp_stream_in``
     - Frame stream slave and its asynchronous FIFO
   * - ``u_ingest``
     - ``ifp_ingest``
     - Tile parser, means, tile contexts
   * - ``u_sets``
     - ``ifp_tile_sets``
     - Buffer-set ownership, on the ungated core clock
   * - ``u_resampler``
     - ``ifp_resampler``
     - Polyphase resampler, ``TAPS`` taps
   * - ``u_nonlin``
     - ``ifp_nonlin``
     - Nonlinearity correction
   * - ``u_fft``
     - ``ifp_fft``
     - 512-point FFT, bank-pair control, load and unload ports
   * - ``u_spectral``
     - ``ifp_spectral``
     - Axis rescaling, exponent and calibration
   * - ``u_stream_out``
     - ``ifp_stream_out``
     - Asynchronous FIFO and spectrum stream master
   * - ``u_twiddle``
     - ``ifp_twiddle_bridge``
     - Core half of the twiddle bridge, twiddle memory port arbitration
   * - ``u_ct0``, ``u_ct1``
     - ``ifp_sram_1p_512x64``
     - Corner-turn buffers
   * - ``u_pos``
     - ``ifp_sram_2p_512x32``
     - Laser-fringe positions
   * - ``u_fft0`` to ``u_fft3``
     - ``ifp_sram_2p_256x32``
     - FFT banks
   * - ``u_tw``
     - ``ifp_sram_1p_256x32``
     - Twiddles
   * - ``u_cal0``, ``u_cal1``
     - ``ifp_sram_1p_512x64``
     - Calibration banks

Each SRAM wrapper holds the macro (instance ``u_macro``) and one clock gate per
port, enabled by that port's memory enable, and one read register per read
port. The wrapper ties every BIST input low, ``A_DLY`` and ``B_DLY`` high, and
the bit masks high. A port's inputs (enable, write enable, address, data) come
from registers through at most a two-input select between its users. Read
data is registered inside the wrapper at the macro's pins with no logic
between. The read register has its own clock gate on the ungated core clock,
enabled by a read-pending flag, so it loads only two edges after a read and
holds its value until the next read. A read presented in cycle 0 is taken by the macro at edge 1 and
appears at the wrapper's read register output after edge 2, so it is usable in
cycle 2.

Throughput
~~~~~~~~~~

The FFT sets the rate. It does 9 passes of 256 butterflies at one butterfly a
cycle, and a pass starts only after the previous pass's last write. With the
loop latency ``L`` = 7 cycles of the FFT section below, a pass takes 263 cycles
and a pixel 2,367. The pair swap costs at most 8 cycles, so a pixel leaves the
FFT every 2,375 cycles in steady state, against the budget of 2,400. Every
other unit needs less than 700 cycles a pixel: the resampler reads about 520
corner-turn words, the FFT load takes 512 cycles, and the spectral stage
reads 256 bins.

Buffer sets
-----------

A tile owns one of two buffer sets, ``s`` = 0 or 1: corner-turn buffer
``CTs``, half ``s`` of POS (rows ``256 s`` to ``256 s + 255``), calibration bank
``CALs`` and tile context ``s``. The context holds the header band and sequence
number, and ``a2``, ``c`` and the mean of each pixel.

``u_sets`` keeps the state of each set on the ungated core clock, so that no
request or release is lost while a unit's clock is stopped.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Entered when
   * - ``FREE``
     - Reset, a drop by ingest, or the spectral stage's release after the last
       calibration read of pixel 3
   * - ``FILLING``
     - Ingest takes the set at a header beat. Sets are taken in turn, 0 then 1
   * - ``READY``
     - Ingest has written the last frame of a well-formed tile
   * - ``ACTIVE``
     - The resampler starts pixel 0 of the tile. The set stays ``ACTIVE``
       until the spectral stage releases it

Ingest waits at a header beat until the next set in turn is ``FREE``. Its
turn advances on a commit only, so a dropped tile leaves its set to the next
tile. A header with a bad format code, or one that carries ``tlast``, takes no
set at all. The resampler takes sets in the same order, and its turn advances
when it starts a tile. A set is released only after the
spectral stage's last calibration read of the tile, because CAL and ``c`` are
used until then.

Units
-----

stream_in
~~~~~~~~~

``ifp_stream_in`` holds an asynchronous FIFO of 8 entries of 65 bits (data and
``tlast``) with Gray-coded pointers and two-register synchronizers. Its write
side is the frame stream slave on ``clk_fab``. ``frm_tready`` is registered. It
is high when the FIFO has room and the core is neither in reset nor being
reset (``core_hold`` low, see Resets), and ``CTRL.RUN`` is 1. Its read side
presents ``in_valid``, ``in_data[63:0]`` and ``in_last`` to ingest and takes
``in_ready``.

ingest
~~~~~~

``ifp_ingest`` counts beats 0 to 1154 of each tile and writes:

- beat 0: checks the format code, takes the next set (waits while it is not
  ``FREE``), stores band and sequence number;
- beats 1 and 2: ``a2`` and ``c`` of the four pixels into the context;
- beat ``3 + a`` (``a`` = 0 to 511): CAL word at address ``a``, unchanged;
- beat ``515 + q``: positions ``4q .. 4q+3`` as two POS words, row
  ``256 s + 2q`` holds positions ``4q`` (bits 15:0) and ``4q+1`` (bits 31:16),
  row ``256 s + 2q + 1`` holds ``4q+2`` and ``4q+3``. POS takes one write a
  cycle, so this beat takes two cycles;
- beat ``643 + n``: CT word at address ``n``, unchanged, and adds each sample
  into its pixel's 25-bit sum.

A position beat writes its first row in a stall cycle and its second row when
the beat is accepted. A tile with an early ``tlast`` is dropped on that beat.
A tile whose beat 1154 has no ``tlast`` is dropped at beat 1154, and ingest then
discards every beat through the next ``tlast``, which counts as one drop. A
dropped tile's beats may already have been written into its set, which is
harmless because the set returns to ``FREE`` and is written again.

After beat 1154 with ``tlast``, each pixel mean is ``m = sum >>> 9``
(arithmetic shift, so rounded toward minus infinity), stored as 16 bits in the
context, and the set becomes ``READY``. A malformed tile returns its set to
``FREE`` and raises a drop event. Ingest keeps two contexts, one per set.

resampler
~~~~~~~~~

``ifp_resampler`` produces ``y[k]``, ``k`` = 0 to 511, for each pixel ``p`` of a
``READY`` set in pixel order. For output ``k`` it reads position ``P = pos[k]``
and splits it into the integer index ``i = P[15:7]`` and the phase
``ph = P[6:2]``. With ``T`` = ``TAPS`` and ``o = (T - 1) / 2`` (integer
division), the taps read samples ``x[clamp(i - o + t)]`` for ``t`` = 0 to
``T - 1``, where ``clamp`` limits an index to 0 to 511 and ``x[n]`` is field
``p`` of CT word ``n``:

.. code-block:: text

   acc  = sum over t of h[ph][t] * x[clamp(i - o + t)]      (signed, exact)
   y[k] = sat16((acc + 8192) >>> 14)

``sat16`` limits to -32768 to 32767. The coefficients are Lagrange
interpolation weights at the fraction ``f = ph / 32``:

.. code-block:: text

   w[ph][t] = 16384 * prod over u != t of (f - (u - o)) / (t - u)
   h[ph][t] = round_half_away(w[ph][t])
   h[ph][m] = h[ph][m] + 16384 - sum over t of h[ph][t]

Here ``m`` is the tap with the largest ``|h[ph][t]|``, and the lowest such
``t`` on a tie. The weights of every phase then add up to exactly 16,384, so a
constant input comes out of the resampler unchanged at every ``TAPS``. Rounded
one by one, the weights of some five- and six-tap phases would add up to
16,383 or 16,385, and a level of 32767 would come out as 32765. The residual
is 0 or 1 in magnitude for every phase from 2 to 6 taps, and no phase with a
residual has a tie. The weights are constants of the RTL for each ``TAPS``,
written by the reference model's generator. Position bits 1:0 are not used.

The interpolation error is measured on a tone of 16,000 LSB amplitude,
sampled and rounded to integers, against the exact value of the same tone at
the output position. Every phase is taken at 496 positions away from the
clamped ends, and the worst and RMS error of the 15,872 outputs are given in
LSB. The figures come from the model test ``test_interpolation_error``
(``make model-test``).

.. list-table::
   :header-rows: 1

   * - Tone (bin of 512, fraction of the sample rate)
     - 4 taps, worst
     - 4 taps, RMS
     - 6 taps, worst
     - 6 taps, RMS
   * - 32 (1/16)
     - 9.6
     - 4.6
     - 1.4
     - 0.6
   * - 64 (1/8)
     - 135.3
     - 69.0
     - 17.9
     - 8.6
   * - 128 (1/4)
     - 1,645
     - 943
     - 707
     - 403
   * - 224 (7/16)
     - 11,316
     - 5,759
     - 10,239
     - 5,190

Six taps cut the error by a factor of 7 to 8 up to bin 64 and by about 2.3 at
bin 128. Near the top of the band (bin 224) neither interpolates the tone
usefully, because a Lagrange polynomial over four or six samples follows only
the low part of the band.

The resampler works on one pixel at a time. It reads POS rows ``256 s`` to
``256 s + 255`` and CT words from 0 upward, with up to four words fetched
ahead, and keeps a window of recent samples in registers, so each CT word is
read once per pixel. A position lower than the window's start is taken with
the current window, which does not move back. The multiply-accumulate has four
register stages after the window, and a stalled output stalls the window and
all stages together. A pixel takes 521 to 525 cycles on a smooth position grid
and about 1,000 in the worst case (every position at 511), and the drain
between pixels costs about 12 cycles.

nonlin
~~~~~~

For each sample ``x = y[k]`` of pixel ``p``, with ``m`` the pixel mean and
``a2`` its coefficient from the tile context:

.. code-block:: text

   d    = x - m                 (17 bits)
   s    = x + m                 (17 bits, equal to d + 2m)
   q    = (d * s) >>> 15        (19 bits)
   corr = (a2 * q) >>> 15       (20 bits)
   z    = sat16(d - corr)

This is ``z = d - a2 d (d + 2m)`` with ``a2`` in units of 2^-15 and
the product scaled by 2^-15. The unit has four register stages (difference
and sum, ``d * s``, ``a2 * q``, subtract and saturate) that stall together, and
takes one sample a cycle.

fft
~~~

``ifp_fft`` computes a 512-point decimation-in-frequency radix-2 FFT in place
in one bank pair while the other pair is unloaded by the spectral stage and
then loaded with the next pixel.

Address mapping. A point at address ``a`` (9 bits) lies in bank
``parity(a)`` (the XOR of all 9 bits) of its pair, at row ``a[8:1]``. Pair 0 is
``u_fft0`` (parity 0) and ``u_fft1`` (parity 1), pair 1 is ``u_fft2`` and
``u_fft3``. The two operands of every butterfly differ in one address bit, so
they lie in different banks. Port A of each bank reads and port B writes. A
word holds the real part in bits 15:0 and the imaginary part in bits 31:16.

Load. Resampled sample ``i`` (``z`` from nonlin) is written, with imaginary part
0, to address ``(i + 256) mod 512``. This puts zero path difference, at sample
256 of the uniform grid, at FFT index 0, so the spectrum of a symmetric
interferogram is real and the bins do not alternate in sign. While it loads,
the FFT records whether any loaded value lies outside -8192 to 8191.

Passes. Pass ``s`` = 0 to 8 has span ``h = 256 >> s``. For every ``a`` with bit
``(8 - s)`` clear, it takes ``A`` at ``a`` and ``B`` at ``a + h``, and with
``j = a mod h`` and twiddle ``W = TW[(j << s) mod 256]``:

.. code-block:: text

   A' = sat16((((A + B) << 14) + r) >>> (14 + e_s))        real and imaginary
   D  = A - B                                             (17 bits each part)
   B'.re = sat16((D.re*W.re - D.im*W.im + r) >>> (14 + e_s))
   B'.im = sat16((D.re*W.im + D.im*W.re + r) >>> (14 + e_s))
   r  = 1 << (13 + e_s)

``e_s`` is 1 when the load (for pass 0) or pass ``s - 1`` produced any value
outside -8192 to 8191 in either part, and 0 otherwise. The pixel's exponent is
``e = e_0 + ... + e_8`` (0 to 9). The order of butterflies within a pass is
free, since it changes no result. After pass 8, bin ``k`` lies at address
``bitrev9(k)``.

Order. Step ``c`` (0 to 255) of pass ``s`` takes the butterfly whose index is
``c`` rotated right by ``s`` bits (8 bits wide). The ``2^s`` butterflies of
pass ``s`` that share a twiddle then follow each other, so the twiddle
``TW[c & ~(2^s - 1)]`` is read only in the steps where the low ``s`` bits of
``c`` are 0 and the read register holds it for the rest. For example, pass 1
reads ``TW[0]`` at step 0 and uses it again at step 1, then ``TW[2]`` at step
2. A pixel reads 511 twiddles instead of 2,304. The rotation keeps the
index's parity, so the two operands still lie in different banks.

The sum ``A + B`` needs no saturation. With ``e_s`` = 0 both operands lie
within -8192 to 8191, and with ``e_s`` = 1 the sum is halved, so it always fits.

Loop. A butterfly's read address is registered in cycle 0, the banks take it
at edge 1, the read registers take the data at edge 2, the difference and sum
are registered at edge 3, the partial products at edge 4, the sums of
products at edge 5, the rounded and saturated results in the write registers
at edge 6, and the banks write at edge 7. The loop latency ``L`` is 7 cycles.
The first read of a pass reaches the banks two edges after the previous
pass's last write, so a pass takes 263 cycles. The pass's ``e_s`` is fixed when
the previous pass ends, from the peak flags up to and including its last
write. A new pixel starts at the same point, so the pair swap costs no
cycles and a pixel takes 2,367 cycles.

Port A of each bank is a two-input select between the FFT's own registers and
the unload request straight from the spectral stage's registers, switched to
the unload side while the pair holds a finished pixel. This is what returns
unload data two cycles after the request. An unload read enables only the
bank ``parity(k)`` of the pair, and the word is selected by pair and
``parity(k)``, registered twice. Port B and the twiddle address are plain registers.

Load. A pixel ends on ``nl_last``, and its set and pixel index are taken on
that beat. A pixel must have exactly 512 samples.

Twiddles. ``TW`` holds ``W^k`` for ``k`` = 0 to 255 as loaded over AHB (see the
interface). The FFT reads it in the same cycle as the banks, in the first
step of each group of butterflies that share it (see Order above), and the
first step of every pass reads.

Unload port. The spectral stage reads bin ``k`` of the pair that holds the
previous pixel. The FFT maps ``k`` to address ``bitrev9(k)`` and bank
``parity(k)``, and returns the word two cycles later. The FFT passes the
pixel's exponent, set, pixel index and band with the pair.

Stop. While ``TW_HOLD`` (synchronized into ``clk_core``) is 1, the FFT does not
start a new pixel. ``fft_idle`` is a register, ``TW_HOLD`` and no pass in
flight, and rises one cycle after the pixel's last bank write. A new pixel
starts only when ``TW_HOLD`` and ``fft_idle`` are both low, so the FFT reads no
twiddle for two cycles after any cycle with ``fft_idle`` high. The twiddle
bridge takes a request only when ``fft_idle`` and ``TW_HOLD`` are both high in
``clk_core``, and answers any other request with an error.

spectral
~~~~~~~~

For bins ``j`` = 0 to 127 of pixel ``p``, with ``k0`` the ``BAND_START`` field of
the tile's band, ``c`` the pixel's off-axis factor and ``e`` its FFT exponent:

.. code-block:: text

   u  = (k0 + j) * c                         (unsigned, 26 bits, 15 fraction bits)
   k  = u >> 15,  f = (u >> 8) & 127
   if k > 510: k = 510, f = 127
   Y  = X[k] + (((X[k+1] - X[k]) * f + 64) >>> 7)     real and imaginary
   V  = Y << e                                          (25 bits)
   Dc = V - (O << 8)                                    (26 bits, O = offset[p][j])
   P.re = Dc.re*G.re - Dc.im*G.im,  P.im = Dc.re*G.im + Dc.im*G.re   (G = gain[p][j])
   S  = sat16((P + (1 << 22)) >>> 23)                   real and imaginary

``X[k]`` is FFT bin ``k`` read through the unload port. Offset and gain come
from CAL word ``128 p + j`` of the tile's bank. ``u`` is kept exact, because
``k0 + j`` reaches 638 and ``c`` reaches 2, and the clamp acts on the exact
value. The real and imaginary parts take turns through one datapath, so a bin
takes two cycles, and the two unload reads of a bin (``X[k]`` then ``X[k+1]``)
are on consecutive cycles. A pixel takes 277 cycles without back-pressure.
``k0``, ``c``, band, sequence number, exponent, set and pixel are taken when a
pixel starts and hold for all its bins. Because SRAM reads cannot be stalled,
a bin is issued only when the six-entry output queue has room for every bin
in flight.

The spectral stage releases the FFT pair with a one-cycle pulse while the last
unload word is on the port, two cycles after the last read. It releases the
set with a one-cycle pulse while the CAL word of bin 127 of pixel 3 is at the
wrapper's read register. Unity gain is ``G = 0x7FFF``, since 1.15 fixed point
cannot hold 1.0.

Linear interpolation between bins is a known simplification. It weights
sample ``n`` of the FFT input by ``(1 - f) + f e^(-i 2 pi n / 512)``, whose
magnitude is 1 at ``n`` = 0 and falls to ``|1 - 2f|`` at ``n`` = 256. Because the
load puts zero path difference at FFT index 0, the strong centre of the
interferogram sees the full weight, and the loss falls on the ends of the
interferogram, where the signal is small.

stream_out
~~~~~~~~~~

``ifp_stream_out`` holds an asynchronous FIFO of 8 entries of 41 bits (data,
``tuser``, ``tlast``). Its read side drives the spectrum stream from an output
register. The abort beat is made on the fabric side, so it needs no core.

Arithmetic notation
~~~~~~~~~~~~~~~~~~~

``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat16``
limits to the signed 16-bit range, and every product is exact in as many bits
as it needs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 40

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk_ref``
     - port
     - 8.333 ns
     - Reference, 120 MHz
   * - ``clk_half``
     - ``u_clocks/u_half_buf`` output
     - 16.667 ns
     - Divide by 2, 50% duty cycle
   * - ``clk_core``
     - ``u_clocks/u_combine`` output
     - 8.333 or 16.667 ns
     - ``clk_ref`` in mode ``full``, ``clk_half`` in mode ``low``
   * - ``clk_fab``
     - port
     - 10.0 ns
     - Asynchronous to ``clk_ref``
   * - ``clk_scan``
     - port
     - 40.0 ns
     - Mode ``shift`` only

Clock unit
~~~~~~~~~~

The divider is one toggle register on ``clk_ref`` (``u_clocks/u_divider``),
followed by a buffer (``u_clocks/u_half_buf``) on which ``clk_half`` is
defined. It is reset synchronously, so a reset never shortens a pulse. An
even division by a counter on one edge gives a 50% duty cycle, as
"An FPGA-Based Digital Divider Design Explained" sets out in section 2.1
(Integer divider design), and for a division by 2 the counter is the toggle
register alone. An odd factor would need a counter on each edge, as the
paper on an integer frequency divider with 50% duty cycle explains in its
section I (Introduction), and the requirements ask for an even divide.

The glitch-free mux gates each source with a latch-based clock gate
(``u_clocks/u_gate_ref``, ``u_clocks/u_gate_half``, sg13g2_lgcp_1) and combines
the two gated clocks in ``u_clocks/u_combine``, a NAND2 of the two inverted
gated clocks. The ``clk_ref`` side alone decides which source runs, because
``clk_half`` is derived from ``clk_ref`` and every latency between the two is a
fixed number of cycles:

.. code-block:: text

   want_half    = RATE_LOW (synchronized on clk_ref) and not clock_reset
   grant_half  <= (want_half and not en_ref) or keep_grant        on clk_ref
   en_ref      <= not want_half and not grant_half
                  and (en_ref or (grant_half low for 6 cycles and not half_seen))
   en_half     <= grant_half through two registers                on clk_half
   half_seen   <= en_half through two registers                   on clk_ref

A grant is given only after ``en_ref`` has been low for a cycle, so the
``clk_ref`` gate is closed. A withdrawn grant reaches ``en_half`` within
4 ``clk_ref`` cycles and ``half_seen`` 2 cycles later, so ``en_ref`` may rise on
the seventh edge after the withdrawal. Once given, a grant is kept for at least
seven cycles and until ``half_seen`` is 1 (``keep_grant``), so a request that
turns back in the middle of a switch cannot chain two stops of ``clk_core``.
Every ``clk_core`` pulse is therefore at least half a ``clk_ref`` period long,
less the distortion of the path.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Switch, after the request is seen on ``clk_ref``
     - ``clk_ref`` cycles
     - slower-source cycles
   * - to ``clk_half``
     - at most 8
     - 4
   * - to ``clk_ref``
     - at most 9
     - 4.5
   * - a request that reverses a switch in progress
     - at most 15
     - 7.5

Outside a reset ``clk_core`` stops for at most 10 ``clk_ref`` periods during a
switch. ``STATUS.RATE_IS_LOW`` is ``en_half``.

Ahead of the clock trees, ``u_clocks/u_tmux_core`` and ``u_clocks/u_tmux_fab``
select ``clk_scan`` when ``test_mode`` is 1. Each is three NAND2 gates and an
inverter, so rising and falling delays cancel in pairs. The output NAND2 is
sg13g2_nand2_2, because with the _1 size its slower fall under the tree's load
gave 37 ps of distortion in the clock unit alone, against 6.5 ps with the _2
size (rate switch run, slow corner, 20 fF load). Every cell on these
paths is instantiated by hand inside a small wrapper, so the constraints can
name its pins.

Clock gating
~~~~~~~~~~~~

Every unit on ``clk_core`` has one clock gate at the root of its subtree,
every SRAM port has its own gate in its wrapper, and so has every SRAM read
register. All are sg13g2_slgcp_1 behind
``ifp_clock_gate``, with ``SCE`` on ``scan_en``. The unit enables are registered
on the ungated core clock:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Enable terms
   * - ``u_cg_ingest``
     - FIFO not empty and no good header waiting for a free set, ingest
       busy, a set release, core flush
   * - ``u_cg_resampler``
     - a set ``READY``, resampler busy, core flush, unless parked
   * - ``u_cg_nonlin``
     - resampler output valid, nonlin busy, core flush, unless parked
   * - ``u_cg_fft``
     - nonlin output valid, FFT busy (load, pass or unload pending), a pair
       release, ``TW_HOLD`` changed, core flush
   * - ``u_cg_spectral``
     - FFT pair ready for unload, spectral busy, core flush
   * - ``u_cg_stream_out``
     - spectral output valid, FIFO not empty, core flush

A unit that waits with nothing to change lets its gate close. Ingest waits
when a good header meets no free set: ``set_free`` only rises by a release in
``u_sets``, on the ungated clock, and only ingest takes a set, so nothing
changes until it rises. The resampler is parked when its output is stalled
(``rs_valid`` and not ``rs_ready``) in state ``RUN`` with no corner-turn or
position read issued, requested, in flight or arriving, and nonlin is parked
when its output is stalled on ``nl_ready``. Every register of a parked unit
holds, since all of them load only when the pipeline advances or a read
arrives. The end of the wait opens the gate one cycle later, which costs a
cycle at each pixel's start of load and leaves the 2,367 cycles a pixel
unchanged. Because the resampler's gate may now be closed while
``rs_valid`` is high, nonlin sees ``rs_valid`` only together with the
resampler's enable, as for every other valid between gated units.

In the busy window of the workload on the release 1.2 layout, ingest's gate
was open 69% of the time, the resampler's 93% and nonlin's 92%, while ingest
accepts beats for about 12% of a tile's time and the resampler and nonlin
move samples for about half of it (run record *Power*).

Register banks that load only on an event have gates of their own too, each
enabled by exactly the bank's load condition in the same cycle. Synthesis
keeps the enable multiplexers of the registers it is told to keep, so it
infers almost no gates, and these are written in the RTL instead.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Gate
     - Registers
     - Enable
   * - ``u_fifo.g_word[i].u_gate`` (both FIFOs)
     - FIFO word ``i``
     - push and write pointer ``i``; in the spectrum FIFO these and the
       write pointer gate take the free ``clk_core``, and only the read
       pointer synchronizer stays behind ``u_cg_stream_out``, so that no
       sink is behind two gates
   * - ``u_fifo.u_wr_pointer_gate``, ``u_fifo.u_rd_pointer_gate``
     - write and read pointers
     - push or clear, pop or clear
   * - ``u_stream_in.u_output_gate``
     - ``in_data``, ``in_last``
     - FIFO pop
   * - ``u_stream_out.u_output_gate``
     - spectrum output register
     - FIFO pop or abort beat
   * - ``u_ahb.u_held_gate``, ``u_ahb.u_read_gate``
     - held address phase, ``ahb_hrdata``
     - access taken, access start or twiddle answer
   * - ``u_ahb.u_drop_gate``, ``u_ahb.u_tile_gate``, ``u_ahb.u_band_gate``
     - ``DROP_COUNT``, ``TILE_COUNT``, ``BAND_START``
     - clearing write or event, event, write strobe
   * - ``u_ahb.u_k0_gate``, ``u_core_sync.u_k0_gate``
     - fabric and core copies of ``k0``
     - send, new copy seen
   * - ``u_ahb.u_tw_address_gate``, ``u_ahb.u_tw_data_gate``,
       ``u_twiddle.u_request_gate``
     - twiddle request on both sides
     - request started, request seen

The ungated part of ``clk_core`` and ``clk_fab`` is then the path from the pin
through the clock unit and the root buffers to the gates and to about 155
flops (synchronizers, buffer-set states, gate enables and control). In the
routed trial these root trees took 72% of the idle standard-cell power.

A unit's ``ready`` output is ANDed with its registered gate enable, so no
transfer completes on an edge that the unit does not see. Every valid, pulse
and memory request from a gated unit to another unit is ANDed with the
sender's enable too. The enable registers reset to 1, so every gate is open
while the core is in reset, which is what flushes a unit. The FFT's
"``TW_HOLD`` changed" term is ``TW_HOLD != fft_idle`` in ``clk_core``. The tile
event is the one that ``TILE_COUNT`` counts (interface document, section
*Register map*).

Resets
------

``rst_ref_n`` and ``rst_fab_n`` are each released through a two-register
synchronizer. In test mode every synchronizer is bypassed and resets come from
the pins.

Fabric reset. ``rst_fab_n`` resets the register file and both stream halves on
``clk_fab`` through its synchronizer. The AHB address-phase registers and
``ahb_hreadyout`` are reset by the pin itself, so that an access in the first
cycle after release is captured and held until the register file has left
reset.

Core reset handshake. ``rst_ref_n`` is first seen on ``clk_fab`` through a
two-register synchronizer (``ref_seen``, high while the pin is high). The
fabric side then raises ``core_hold``: it closes the frame stream
(``frm_tready`` low), stops reading the spectrum FIFO, ends a cut pixel with
the abort beat, and answers AHB accesses to core resources with ERROR. One
cycle later it raises ``core_reset_req``. The core reset synchronizer
(``u_resets.u_core_reset``) takes it on ``clk_core``: from metal revision 3
the request is sampled like the data of a two-register synchronizer, so the
core reset is asserted on the second ``clk_core`` edge after the request
and released on the second edge after it falls. In revisions 0 to 2 the
request clears the synchronizer's stages, so the core reset is asserted at
once (section *Metal revision 3*). The core reports that it is running
through a synchronizer back to ``clk_fab`` (``core_running``). Only then does
``core_hold`` fall and the ports reopen:

.. code-block:: text

   core_hold      <= not ref_seen or core_reset_req or not core_running
   core_reset_req <= (core_hold and not ref_seen) or (core_reset_req and core_running)

``core_reset_req`` resets to 1 on a fabric reset, so a fabric reset resets the
core too. The request stays high until the core is seen in reset, so even a
short pulse on ``rst_ref_n`` resets the core completely. The FIFO halves on the
fabric side are cleared while ``core_hold`` is high, so no stale word can be
read after the reset. ``RUN`` acts on the fabric side only (``frm_tready``), so
it does not cross into the core.

Clock unit reset. ``u_resets`` synchronizes ``rst_ref_n`` on ``clk_ref`` into
``clock_reset``. The divider stops one ``clk_ref`` cycle after ``clock_reset``
rises, and the ``clk_half`` registers of the mux are cleared one cycle later by
a ``clk_ref`` register, while ``clk_half`` is held low. They are released one
``clk_ref`` cycle before the divider restarts, so the clear never meets a
``clk_half`` edge. The constraints time this clear as a recovery and removal
path from ``clk_ref`` to ``clk_half``. ``clock_reset`` also requests
``clk_ref`` at the mux. In test mode every synchronizer except the clock unit's
own and the ``core_running`` one is bypassed.

Minimum length. A reset must last long enough for the fabric synchronizer
(3 ``clk_fab`` cycles), the request (1 cycle) and the clock unit's synchronous
reset and switch to ``clk_ref`` (8 cycles of ``clk_half``). That is 40 ns plus
133 ns, which we round up to a minimum of 300 ns for both resets. The two
``clk_core`` edges that metal revision 3 adds before the core reset need no
more, because the request stays high until the core is seen in reset. In unit runs
the clock unit had ``clk_ref`` selected at most 58.3 ns after ``rst_ref_n``
fell.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Signal
     - Scheme
     - Between
   * - Frame FIFO pointers
     - Gray, 2 registers
     - ``clk_fab`` and ``clk_core``
   * - Frame FIFO words
     - held data
     - qualified by the synchronized write pointer
   * - Spectrum FIFO pointers
     - Gray, 2 registers
     - ``clk_core`` and ``clk_fab``
   * - Spectrum FIFO words
     - held data
     - qualified by the synchronized write pointer
   * - ``TW_HOLD``
     - 2 registers
     - ``clk_fab`` to ``clk_core``
   * - ``RATE_LOW``
     - 2 registers
     - ``clk_fab`` to ``clk_ref``
   * - ``grant_half``, ``en_half``
     - 2 registers each
     - ``clk_ref`` to ``clk_half`` and back (related clocks)
   * - ``BAND_START``
     - held data, toggle request
     - ``clk_fab`` to ``clk_core``
   * - Twiddle request (address, data, write)
     - held data, toggle request
     - ``clk_fab`` to ``clk_core``
   * - Twiddle answer (read data, error)
     - held data, toggle answer
     - ``clk_core`` to ``clk_fab``
   * - ``fft_idle``, core out of reset, rate in use
     - 2 registers
     - ``clk_core`` to ``clk_fab``
   * - Drop and tile events
     - toggle, 2 registers
     - ``clk_core`` to ``clk_fab``
   * - ``rst_ref_n``
     - 2 registers
     - pin to ``clk_fab``, ``clk_ref`` and ``clk_half``
   * - ``core_reset_req``
     - reset synchronizer
     - ``clk_fab`` to ``clk_core``

Every crossing path is bounded in the constraints by a maximum delay of one
``clk_ref`` period (8.333 ns).

Latencies across the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cycle counts that the interface document gives across a crossing follow
from three rules. A crossing path, and the path from the ``rst_ref_n`` pin,
takes at most one ``clk_ref`` period ``R`` (8.333 ns, 7.5 ns at the grade).
A two-register synchronizer changes at most two destination periods after
its input, because an input that just misses the first edge is caught by the
next. And a rate switch stops ``clk_core`` for at most ``10 R``, twice when a
switch is reversed in progress, which then ends at most ``15 R`` after the
reversing request is seen (section *Clock unit*). Between stops ``clk_core``
has at most ``2 R`` between edges. A figure that ends on a ``clk_fab`` edge is
the whole number of cycles ``F`` (10 ns) within the sum, and one that ends on
a ``clk_core`` edge the next whole number.

.. list-table::
   :header-rows: 1
   :widths: 34 40 13 13

   * - Figure
     - Sum
     - 120 MHz
     - 133 MHz
   * - Twiddle access held, full rate
     - ``4 F`` (request register, answer synchronizer, ready) + ``5 R``
       (request synchronizer, access, memory, answer) + ``2 R`` (paths)
     - 98.3 ns, 9
     - 92.5 ns, 9
   * - Twiddle access held, low rate
     - ``4 F + 5 × 2 R + 2 R``
     - 140.0 ns, 14
     - 130.0 ns, 13
   * - Twiddle access held across a switch
     - ``4 F + 3 × 2 R + 2 × 10 R + 2 R``
     - 273.3 ns, 27
     - 250.0 ns, 25
   * - Address phase clear of the switch, after the ``CTRL`` write's data
       phase
     - ``18 R``: ``half_request`` and the access's request each leave ``F``
       after their edges, then ``3 R`` (path, synchronizer) and ``15 R``
       (reversed switch)
     - 150.0 ns, 15
     - 135.0 ns, 14
   * - ``STATUS.RATE_IS_LOW`` after the ``CTRL`` write
     - ``F + 3 R + 15 R`` (reversal) ``+ R + 2 F``
     - 188.3 ns, 18
     - 172.5 ns, 17
   * - ``STATUS.CORE_RESET`` after ``rst_fab_n`` rises last
     - ``5 F`` (fabric reset synchronizer, ``ref_seen``, request) ``+ 3 R``
       (path, core synchronizer at full rate) ``+ R + 2 F`` (``core_running``)
       ``+ F``
     - 113.3 ns, 11
     - 110.0 ns, 11
   * - ``STATUS.CORE_RESET`` after ``rst_ref_n`` rises last
     - ``R + 2 F + F + 3 R + R + 2 F + F``
     - 101.7 ns, 10
     - 97.5 ns, 9
   * - Tile counted before its last bin is offered (nothing ahead)
     - the two synchronizers of the event and of the FIFO pointer start on
       the same edge: ``2 F + R`` early to ``R`` late, plus ``F`` to the
       output register
     - 2 early to 1 late
     - 2 early to 1 late
   * - Core copy of ``BAND_START`` after the write
     - ``F`` (send) ``+ R`` (path) ``+ 2 R + 2 × 10 R`` (three ``clk_core``
       edges across a reversed switch)
     - 201.7 ns, 21
     - 182.5 ns, 19
   * - Same, for a write inside the 24-cycle spacing
     - ``24 F + R + 2 R + 2 × 10 R``
     - 431.7 ns, 44
     - 412.5 ns, 42

The switch never meets the core reset's release: at release the core runs
from ``clk_ref``, and the core synchronizer has both its edges
(``R + 2 R``) before a switch back to ``clk_half`` can stop ``clk_core``
(``F + 2 R`` after the request falls). An event counts if its toggle reaches
the register file before ``core_hold`` rises, at least ``2 F`` after
``rst_ref_n`` falls, and it reaches it at most ``R + 2 F`` after the core
edge that ends the event's cycle, so every event more than ``R`` before the
fall is counted. ``frm_tready`` falls three ``clk_fab`` edges after the one
that catches ``rst_ref_n`` (``ref_seen``, ``core_hold``, ``frm_tready``),
and the pin's path of at most ``R`` shifts that edge by one at most.

Constraints
-----------

Each mode has its own file, and the three share the clock, boundary, port,
crossing and reset files. All budgets come from the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Item
     - ``full``
     - ``low``
     - ``shift``
   * - ``clk_core``
     - generated at ``u_clocks/u_combine``, master ``clk_ref``, 8.333 ns
     - generated at ``u_clocks/u_combine``, master ``clk_half``, 16.667 ns
     - not defined, ``clk_scan`` reaches every scan flop
   * - Case analysis
     - ``test_mode`` = 0, ``scan_en`` = 0, ``u_gate_half`` output = 0
     - ``test_mode`` = 0, ``scan_en`` = 0, ``u_gate_ref`` output = 0
     - ``test_mode`` = 1 only
   * - Setup uncertainty
     - 3% of each period
     - 3% of each period
     - 3% of each period (1.2 ns on ``clk_scan``)
   * - Ports
     - frame 4.5 ns, spectrum 4.0 ns, AHB 5.5 ns in and 5.0 ns out,
       ``rst_fab_n`` 5.5 ns, scan outputs 1.0 ns on ``clk_core``
     - as ``full``
     - every port 10 ns in and out on ``clk_scan``
   * - Crossings
     - ``clk_fab`` to and from the ``clk_ref`` family bounded at 8.333 ns,
       no hold check
     - as ``full``
     - ``clk_scan`` into ``clk_ref`` and ``clk_half`` bounded at 8.333 ns

Every clock has a hold uncertainty of 50 ps, and cells and nets get 5%
derates, early and late. ``clk_core`` has a minimum pulse width of 4.1 ns in
every mode that defines it. Every port is driven by sg13g2_buf_4 and loaded
with 20 fF, and every budget counts from the mean clock arrival at the
registers (0 ns minimum delays). ``rst_ref_n`` is asynchronous, bounded at one
``clk_ref`` period and not checked for hold. In ``shift`` the functional input
of each test clock mux is disabled, because the timer's clock network does not
follow the constant on the mux select. The layout flow's own steps use a
variant of ``full`` with ``scan_en`` left free. After the clock tree and after
global routing the flow adds the three modes, repairs hold in each of them in
turn and then setup in all of them, so the scan enable tree and the test-mode
reset bypass get their timing from ``shift``. Each mode is then timed at each
corner in a session that reads only that corner's libraries, because a
session with both corners mixes them in the latency of a generated clock.

Floorplan
---------

The core is sized from the measured cell area. At the first synthesis the
standard cells took 0.502 mm² and the ten macros 1.186 mm². The RTL as frozen
synthesized to 31,087 cells with 0.473 mm² of standard cells at four resampler
taps. Scan flops are counted flop by flop (sg13g2_sdfrbpq_1 for each flop),
and the clock tree and repair add 18% on this kit, which gives 0.637 mm²
expected after layout. At 53% utilization that gives a core of
2276.16 x 1508.22 um and a die of 2296.32 x 1530.90 um (1.50 to 1), on the
site and row grids. This is the outline of the first full pass, and it is
fixed from the frozen RTL on, so the floorplan generator keeps it whatever
the cell count. Six taps bring the design to 33,011 cells with 0.496 mm² of
standard cells, 0.666 mm² expected after layout, which fills the frozen core
to 53.9% by the same estimate.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - Macro
     - Place
     - Orientation
     - Pin edge faces
   * - ``u_ct0``
     - north-west corner
     - R0
     - ingest and resampler logic, south
   * - ``u_ct1``
     - south-west corner
     - MX
     - north
   * - ``u_cal0``
     - north-east corner
     - R0
     - spectral logic, south
   * - ``u_cal1``
     - south-east corner
     - MX
     - north
   * - ``u_pos``
     - below the north pocket
     - R0
     - resampler, south
   * - ``u_fft0``, ``u_fft1``
     - north row of the FFT block
     - R0
     - the FFT channel, south
   * - ``u_fft2``, ``u_fft3``
     - south row of the FFT block
     - MX
     - the FFT channel, north
   * - ``u_tw``
     - below the gap between ``u_fft2`` and ``u_fft3``
     - R0
     - the south band

Every macro has a 40 um halo, so the channels between macros are at least
80 um wide. The FFT channel is 200 um, and a 140 um band south of TW holds the
clock unit behind the ``clk_ref`` pin, TW's read registers and the south pins.
Each SRAM's read registers are kept in a 30 um strip in front of its pin edge,
just outside the halo, during placement. TW faces south because, facing
north, its data pins lay under FFT2 and FFT3 and the wires through the gap to
the first free rows loaded one output to 82 fF, against the macro's 64 fF
limit. Its registered twiddles now cross the gap to the butterfly instead.

Pins are placed at up to 10.08 um pitch, centred between the corner macros:
the frame stream on the west edge and the spectrum stream on the east edge on
Metal3, the AHB port and ``irq`` on the north edge and the clocks, resets and
test ports on the south edge on Metal4. ``clk_ref`` is the middle pin of the
south edge. The pin order is given in the flow's pin file.

Every port has a buffer next to its pin, so that a timing model's pin
carries a few um of wire and one buffer input. Input buffers and the first
output buffers are moved to their pins after global placement. After the
placement repair, every output port is checked by the port that it drives,
not by its cell name: one without a buf_* within 50 um of its pin gets a new
buf_4 there, a port buffer of size 1 or 2 becomes a buf_4, and every port
buffer and pin net is then kept from repair. After the tree, a port buffer
whose input edge is over 0.25 ns gets repeaters on long wires, the weak
inverters and buffers of its fan-in chain become size 4, a chain that
starts at a heavily loaded scan chain end flop gets that flop as a
sdfrbpq_2, and a buf_8 next to the chain's driver takes a long first wire.
``make check-port-buffers`` holds the routed block to 80 um from pin to
buffer.

The power grid has Metal1 rails, TopMetal1 stripes running north and south
(4 um wide at 60 um pitch), which are the block's power pins, and Metal5
stripes running east and west over every SRAM (2 um at 10 um pitch), which
join each macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` bars on Metal4. Signals
route on Metal1 to Metal5. TopMetal2 is left to the chip.

Scan
----

Every flop outside the clock unit is swapped for sg13g2_sdfrbpq_1 after the
floorplan and stitched into eight chains of about equal length by location
after the first global placement. Each chain takes one eighth of the
``clk_fab`` flops and then one eighth of the ``clk_core`` flops, with one lockup
latch (sg13g2_dllrq_1) where it passes from one to the other, so every chain
ends on a ``clk_core`` flop, against which the scan outputs are timed outside
test. The two stages of every synchronizer stay next to each
other in a chain, and no chain is cut after a first stage. The clock unit's
registers and the two flops of ``u_resets`` that are clocked straight from
``clk_ref`` stay plain and out of the chains. Synthesis ties the test enable
of the clock gates it infers to 0, and scan insertion connects every gate's
test enable to ``scan_en``.

Spare cells and metal-only changes
----------------------------------

The block takes a change after tape-out in the metal and via layers alone.
For that it carries spare cells in its base layers, and the metal revision
in ``ID`` bits 3:0 can be changed by a wire.

Each spare module holds a resettable scan flop (sg13g2_sdfrbpq_1), two each
of NAND2, NOR2, INV and BUF, one each of MUX2, XOR2, AOI21 and OAI21, three
TIELO cells and a TIEHI cell, all of drive 1. That is enough to build a
small register with its next-state logic, or to patch a decode, in one
module. Every input is tied, with at most seven pins on a tie cell so that
each tie net keeps a load in hand under the kit's fanout limit of 8 and a
change can take a constant from it. The flop's D, SCD and SCE and most logic
inputs go to TIELO, and its RESET_B and the last five logic inputs to TIEHI.
Outputs are free. The flop's clock joins the clock net of the nearest
functional flop, so the tree builder balances it as a sink of its region and
a change can use it without a new clock wire. The flops stay out of the scan
chains. Every spare cell except the flop is ``dont_touch``. The flop is left
free, because the tree builder cannot connect a ``dont_touch`` sink.

The count follows from the distance rule, which is that no standard cell
lies more than 200 um from a module's centre and no register of the control
logic (register file, clock unit, reset control and stream FIFOs) more than
160 um. No module sits in a macro channel narrower than 100 um or within
30 um of a macro. The sites are chosen after global placement by a greedy
cover of the placed cells on a 20 um grid, then shortened by dropping
modules that no cell needs and merging pairs. The cover keeps a margin of
10 um for legalization. The standard cells lie in bands 150 to 200 um wide
between the macro rows, which a disc of 200 um covers poorly, so the rule
takes about 40 modules. At 17 cells each that is about 2% of the function's
cells instead of the usual 1%. Smaller modules would lose the flop or the
complex gates that make one module sufficient for a change. The records
count spare cells apart from the function's cells.

Each bit of ``METAL_REV`` comes from a TIEHI and a TIELO cell placed side
by side in the RTL (``u_ahb.g_revision[i]``). The parameter
``METAL_REVISION`` (the define ``IFP_METAL_REVISION``) chooses which one
drives the read logic, and the other stays in the layout with its output
free. Both are ``dont_touch`` from the first floorplan step, so neither the
dead-logic removal nor the tie repair can remove them. The base is revision
0. A metal-only change moves each changed bit's loads to the other tie cell
and is checked against the RTL built with the new revision.

A metal-only change runs on the routed, signed-off database of the base. A
change script reconnects placed tie and spare cells, the wires of every net
that it touches are removed and routed again, and all other cells, the fill
and the pins stay where they are. The flow's last steps then write the final
database, netlist and GDS. Its own check compares every cell and pin with
the base before sign-off, and sign-off compares the base layers, pins, pin
order and outline with those of the base.

Metal revision 2
~~~~~~~~~~~~~~~~

Metal revision 2 changes the drop accounting of the register file on all
three mask sets (``ifp``, ``ifp_133`` and ``ifp_square``). Drops are kept at
least two ``clk_core`` cycles apart, ``DROP_COUNT`` clears on a read and
ignores writes, a drop at a full count sets ``DROP_LOST`` (``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 2), and ``ID`` reads 0x1F90_0102. The interface document
gives the behaviour of both versions (section *Register map*, subsection *Metal revisions*). The RTL change
is the patch ``eco/revision_2.patch``, applied to a copy of the RTL by
``make revision-2-rtl``. On ``ifp`` it stands on metal revision 1, whose
routed layout is the start (``6_final.def`` MD5 0b2334bb), and ``ifp_133``
and ``ifp_square`` take it on their released layouts, skipping revision 1.

The clear is registered. A read of ``DROP_COUNT`` sets the strobe register
that a write to ``DROP_COUNT`` set in the base (``write_strobe[3]``), and on
the next edge the count register loads the drop of that cycle alone. A read
in that next cycle returns the count register's next state, as every read
does, so it sees the count restarted from 0 on the edge of the first read,
and a drop in either cycle is counted. The count's clear logic and its clock
gate's enable then keep their base structure, launched from that register,
and the AHB address phase reaches only the strobe's D input, as it did for
the write. A drop in the cycle after a read finds the count at 0, whatever
the register holds, so ``DROP_LOST`` is set only by a drop that finds the
count at 0xFFFF with that strobe low.

Cones and cells
^^^^^^^^^^^^^^^

The patched RTL's synthesized netlist differs from the base in the next
state of six registers and adds two (``irq_status[2]`` and
``irq_enable[2]``). Each changed cone is rebuilt from spare cells on nets
that the base's synthesized netlist already holds. ``eco/map_nets.py`` finds
those nets in each routed netlist by simulating both netlists from the same
random register and port values, since repair renamed, buffered or removed
some of them (the inverter that gave ``access_index[0]`` is gone from all
three layouts).

.. list-table:: Cells of metal revision 2
   :header-rows: 1

   * - Register or pin
     - Next state
     - Spare cells
   * - ``write_strobe[3]`` D
     - ``start_reg && !access_write && access_index[2:0] == 5``
     - NOR2, NAND2, NAND2, NOR2
   * - ``drop_count[0]`` D and its read-back
     - the base's bit 0, or the drop when the strobe is set
     - AOI21, INV
   * - ``DROP_LOST`` (new flop)
     - ``(DROP_LOST && !(write_strobe[1] && ahb_hwdata[2])) || (drop_event && !write_strobe[3] && count == 0xFFFF)``
     - flop, NOR2, NAND2 ×3 (one an OAI21 with an input low)
   * - ``IRQ_ENABLE[2]`` (new flop)
     - ``write_strobe[2] ? ahb_hwdata[2] : IRQ_ENABLE[2]``
     - flop, MUX2
   * - ``irq`` D
     - the base's D, or ``DROP_LOST`` next and ``IRQ_ENABLE[2]`` next
     - AOI21, INV
   * - ``ahb_hrdata[2]`` D
     - ``DROP_LOST`` next at index 3, ``IRQ_ENABLE[2]`` next at index 4
     - MUX2, INV, AOI21
   * - ingest accept and ``in_ready``
     - ``in_valid && !drop_event_pulse`` at the ingest loads, ``in_ready && !drop_event_pulse`` at the stream FIFO
     - INV, NOR2, NOR2, INV
   * - ``ID`` bits 3:0
     - 2
     - the revision tie cells

That is two flops and 21 gates. The ingest term uses ``drop_event_pulse``,
the register that marks a drop in the cycle after it, so no new flop is
needed in ``clk_core``. One module holds one flop and 12 gates, so the change
takes four modules on each mask set. The near module, the one closest to the
register file, takes the terms that the AHB address phase launches (the read
strobe and the read-back). A data module takes ``DROP_LOST``'s next state,
``IRQ_ENABLE[2]`` and ``irq``, which the data phase (``ahb_hwdata[2]``)
launches. A count module takes the terms that registers launch, and an
ingest module the held beat.

.. list-table:: Spare modules of metal revision 2 (centres from the eco log of each first trial)
   :header-rows: 1

   * - Mask set
     - Near
     - Data
     - Count
     - Ingest
   * - ``ifp``
     - spare_42 (1134, 1376 um), 84 um from the read decode
     - spare_41 (1354, 1357 um), 248 um
     - spare_40 (894, 1357 um), 405 um
     - spare_24 (1009, 919 um), 90 um from the ingest cells
   * - ``ifp_133``
     - spare_41 (1128, 1376 um), 76 um
     - spare_42 (1372, 1376 um), 267 um
     - spare_38 (995, 1289 um), 355 um
     - spare_26 (1275, 953 um), 110 um
   * - ``ifp_square``
     - spare_41 (860, 1814 um), 102 um
     - spare_39 (911, 1618 um), 86 um from the read-back
     - spare_36 (832, 1486 um), 353 um
     - spare_26 (774, 1119 um), 167 um

Distances are from the module's flop to the centre of the cells that a
group drives, as ``eco/spare_reach.tcl`` gives them. Only one module lies
within 150 um of the register file on ``ifp`` and ``ifp_133``, and two on
``ifp_square``. The next lie 250 to 405 um away, so the data module's
terms, which have the most slack, take the long hops.
The map of modules is data (``flow/eco_revision_2_spares.tcl``), and the
change script (``flow/eco_revision_2.tcl``) is the same for the three mask
sets. After the change each mask set keeps 39 of its 43 modules whole, and
the four used ones keep their buffers, XOR2 and the other free cells.

Clocks, resets and scan of the new flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A spare flop's clock joins the clock net of the nearest functional flop,
which near the register file can be a gated net (the count has its own
gate) or ``clk_core``. Both new flops must sit on the register file's
ungated ``clk_fab`` tree, the root of the ``irq`` register's clock (the
``clk_fab`` clock mux, ``u_clocks.u_tmux_fab``). The near module's flop is
on such a leaf on every mask set (``clknet_leaf_16__00681_`` on ``ifp``,
``clknet_leaf_25__00681_`` on ``ifp_133``, ``clknet_leaf_18__00681_`` on
``ifp_square``) and keeps it. The data module's flop is on a gated leaf
(``u_cg_spectral`` on ``ifp``, ``u_ahb.u_read_gate`` on ``ifp_133``,
``u_ahb.u_band_gate`` on ``ifp_square``), so the script moves its clock pin
in metal to an ungated ``clk_fab`` net with a load in hand under the fanout
limit of 8. The new flops capture from the bus, so sign-off holds their
clock within 0.5 ns of the mean arrival at the port registers. The nearest
ungated net at the grade (162 um away) also fed two buffers of the tree and
brought the clock 1.172 ns after the edge against a mean of 1.71 ns, which
sign-off refused. The script therefore takes the nearest net that clocks a
register of the register file itself and drives no tree buffer, each net
judged by its sink nearest to the flop: 90 um away on ``ifp``, 230 um on
``ifp_133`` and 23 um on ``ifp_square``. At the grade the stub raises the
slew on that leaf (``clknet_leaf_16__00681_``) from 0.063 to 0.144 ns, just
under the 0.15 ns edge rule of the ungated ``clk_fab`` tree. The clock
checks are run again on each changed layout.

A spare flop's ``RESET_B`` is tied high. The new bits reset with the
register file, so the script moves it to the nearest leaf of the register
file's reset tree (the root of ``irq``'s reset, the scan bypass mux of
``fab_rst_n``), 9 to 114 um away. Recovery and removal on it are timed by
sign-off, and the four-state run starts the changed routed netlist from
reset.

The spare flops are outside the scan chains (SCD and SCE tied low), so
``DROP_LOST`` and ``IRQ_ENABLE[2]`` are not scan-testable. The eight chains
keep their length and order.

Timing of the new paths
^^^^^^^^^^^^^^^^^^^^^^^

``clk_fab`` has 10 ns with 0.3 ns of setup uncertainty and 5% derate. The AHB
inputs arrive 5.5 ns after the edge, which leaves about 4.2 ns for a path
from a bus input to a register, or 4.0 ns after the 5% late derate on the
data path. The worst ``clk_fab`` paths in the worst-path records start at
the bus (about 1.6 ns of slack at ``ifp`` and 1.36 ns at ``ifp_square``), and
the spare-cell rehearsal lost 0.45 ns on one 145 um detour. So the address
phase's terms take the near module and no more than three gates, and the
data phase's terms, which start from ``ahb_hwdata[2]`` with the same input
delay but feed only the new flops, ``irq`` and the read-back, take the data
module with its long hops. The ingest term is in ``clk_core`` at 8.33 ns
(7.5 ns at the grade). It adds two gates (INV and NOR2) to ``in_valid``, a
register output with more than 3 ns of slack to the ingest registers.

The worst new path is the read-back into ``ahb_hrdata[2]`` from the bus,
which in mode low becomes the block's worst setup path on each mask set. On
``ifp_square`` the read-back cells lie about 200 um from the near module,
whose MUX2, INV and AOI21 are taken by the read-back. The module 86 um from
them (``spare_39``) is the data module there, and its MUX2 and AOI21 are
taken by ``IRQ_ENABLE[2]`` and ``irq``, so the detour stays. The slack of
every endpoint before and after, in each mode at both corners with the
sign-off parasitics, is in the run record *Metal revision 2*, which
``make eco-paths`` writes at each ECO level. The "before" figures of
``ifp`` come from the base layout, from which metal revision 1 differs only
in the wiring of the ``ID`` tie cells.

Metal revision 3
~~~~~~~~~~~~~~~~

Metal revision 3 makes the core reset assert on a ``clk_core`` edge, and
takes the clears off the held twiddle request and the bridge's access
registers, on all three mask sets, so that a twiddle write either completes
or never starts and the twiddle table survives every reset. ``ID`` reads
0x1F90_0103. The RTL change is the patch ``eco/revision_3.patch`` on revision
2's RTL, applied by ``make revision-3-rtl``, and each mask set takes it on
its revision 2 layout.

In revisions 0 to 2 ``core_reset_req`` clears the two stages of the core
reset synchronizer at once, so every core register is cleared at whatever
moment of a ``clk_core`` cycle the request arrives. A twiddle write is set
up on one edge (``access``, ``access_write``, ``access_addr`` and
``access_wdata`` in ``u_twiddle``) and done by the memory on the next, and
those registers reach the memory's enable, write enable, address and data,
and the enable of its clock gate, through logic alone. A clear just before
the second edge moves them inside the memory's setup window, so the memory
can write mixed data, or any data into a row other than the one written, or
take a runt pulse from its gate. Static timing sees that path only as a
crossing from ``clk_fab``, bounded by one ``clk_ref`` period and without a
hold check, and zero-delay simulation cannot show it.

Three changes mend it:

- The synchronizer's stages lose their clear and sample the request on
  their data input, so the core reset is asserted on the second ``clk_core``
  edge after ``core_reset_req`` rises (later while a rate switch stops
  ``clk_core``) and released as before. The clears then leave on a clock
  edge and are timed paths. A mend in the bridge alone would leave
  ``access``'s data input on ``fft_idle`` and on the ``TW_HOLD``
  synchronizer, which the core reset also clears, so a clear between edges
  could still leave ``access`` metastable with the address select between
  the bridge and the FFT.
- ``access_write``, ``access_addr`` and ``access_wdata`` lose their clear.
  They are used only with ``access``, so the reset moves the memory's inputs
  only through ``access`` and the FFT's twiddle read registers. The core
  reset tree was built for the release and reaches some registers late in
  the cycle (up to 7.7 ns after the edge on ``ifp_square`` at the slow
  corner, against 8.33 ns), but these two reach the memory in time on every
  mask set (table below).
- The held twiddle request in the register file (``tw_req_addr``,
  ``tw_req_write`` and ``tw_req_wdata``) loses its clear. With the core
  reset two edges late, a fabric reset that cleared it while the core took
  it would give ``access`` a mixed request, which the memory would write on
  the next edge, before the core reset. The registers load only with a new
  request, and the core takes them only on a toggle change. A toggle change
  that a reset makes (the fabric reset clears the toggle, and ``core_hold``
  returns it to 0 on the edge that raises ``core_reset_req``) leaves with
  ``core_reset_req``. Both cross through two-register synchronizers, so the
  core reset follows the request by one edge at most, which clears
  ``access`` before the memory's write edge. ``make reset-paths`` holds the
  two crossings within half a ``clk_ref`` period of each other. The request
  in flight may then be lost, but no row is written with a request that a
  reset has changed.

The fabric side keeps its order (``core_hold``, then ``core_reset_req`` one
cycle later, held until the core is seen in reset). In the two extra
``clk_core`` cycles the core runs on, and what it sends is discarded,
because the fabric side ignores event toggles, clears its FIFO halves and
sends no twiddle request while ``core_hold`` is high. In test mode the core
reset comes from ``rst_ref_n`` straight, as in every revision. At power-up
the stages and the unreset registers are unknown until ``clk_core`` has run
two edges, which the clock unit gives from ``clk_ref`` under ``rst_ref_n``.

The core reset part takes no spare cell. On each mask set the first
stage's D moves from its own TIEHI cell to the synchronizer's clear (the
test-mode mux output), both stages' ``RESET_B`` move to that TIEHI, and
``ID`` bit 0 moves to its TIEHI. The 82 clears of the held request and the
access registers go high. Where a leaf of a reset tree feeds only such
registers, its buffer's input moves instead of the registers. The highs
come from free spare cells whose tied inputs already give a high output
(INV and NOR2 with low inputs, NAND2 with a low input), so no tie cell takes
a load. Each drives at most 8 pins, all within 400 um and within a box of
450 um half perimeter, because a drive-1 cell on a long constant net
exceeds the kit's slew limit of 2.507 ns at the pins (a NOR2 774 um from its
pins gave 2.79 ns). The pins with the fewest sources in reach are served
first. The script is the same for the three mask sets
(``flow/eco_revision_3.tcl``) and ends by checking its own result.

Paths from a reset to the memories
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every register that drives a memory input is in the core, so the core reset
reaches all ten memories through their registers' clears. ``rst_fab_n``
reaches the core through ``core_reset_req``, and a memory otherwise only
through the held twiddle request, which no longer has a clear. No other
fabric register feeds a memory. ``make reset-paths`` times these paths in
both functional modes at both corners with the sign-off parasitics, with
the clear arcs enabled, which sign-off leaves out. Every path through the
core reset into a memory must start at a ``clk_core`` register, no path may
lead from ``rst_fab_n`` through the held request's clear into the bridge's
capture registers, and the paths into the twiddle memory and its port clock
gate must meet setup and hold. The same run on the mask set's own layout
must be refused, for paths that start at ``rst_fab_n``.

.. list-table:: Core reset into the memories, worst slack, mode full (``make reset-paths``, run revision-3-4)
   :header-rows: 1

   * - Mask set
     - Twiddle memory, setup slow
     - Twiddle memory, hold fast
     - Scratch memories reached after the next edge's setup time
   * - ``ifp``
     - +2.844 ns
     - +1.224 ns
     - CT1 -1.404, CT0 -0.714, FFT2 -0.452, CAL1 -0.437, FFT0 -0.058 ns
   * - ``ifp_133``
     - +1.001 ns
     - +1.375 ns
     - FFT0 -2.101, FFT2 -2.064, FFT3 -1.389, FFT1 -0.954, CT1 -0.182,
       CAL1 -0.005 ns
   * - ``ifp_square``
     - +1.651 ns
     - +1.179 ns
     - CT1 -1.676, FFT0 -1.432, FFT2 -1.367, FFT1 -0.692, FFT3 -0.649,
       CAL0 -0.520, CT0 -0.457, CAL1 -0.135 ns

Only the twiddle memory must keep its contents through a reset. The others
hold the tiles and pixels in flight, which a core reset flushes, and every
word of them is written again before it is read, so an access that the late
clears disturb on the edge after the reset is asserted is harmless. In mode
low every memory meets setup. In test mode the reset reaches every memory
from the pin at any moment; the memories' contents are not used in test.

The bench ``tests/twiddle_reset`` (``make twiddle-reset``) runs the register
file, the reset controller, the clock unit, the ``TW_HOLD`` synchronizer,
the bridge and the twiddle memory, with a simple model of the FFT. It
sweeps ``rst_ref_n`` and ``rst_fab_n`` across every ``clk_core`` cycle of
twiddle writes at both rates, requires the memory's enable, write enable,
address, data and gate enable to change only in a time step that holds a
rising ``clk_core`` edge and the held request to stay still at the core's
capture, and reads the whole table back after each reset. It fails on the
RTL before the mend.

Clock trees
-----------

The clock unit is kept in a 120 x 45 um region behind the ``clk_ref`` pin. The
pin drives the divider and the ``clk_ref`` source gate directly, and those nets
are built by hand and kept out of the tree builder, because it otherwise
balanced the divider against the latest ``clk_core`` sink and put 1.4 ns ahead
of every ``clk_half`` edge (4.54 ns insertion at low rate). Every clock gate is
moved to the centroid of its sinks before the tree is built, and an SRAM
port gate sits just outside the halo in front of the macro's pins. Leaves take
at most 8 sinks (the library's fanout limit), the skew bound is 0.3 ns, and
the tree builder uses sg13g2_buf_8, buf_16, inv_8 and inv_16 only. The
duty-cycle stage below may then make a head or leaf cell smaller, since a
small buffer under a full leaf load rises about 45 ps slower than it falls,
which is exactly the kind of asymmetry that it uses to centre a branch. Every
clock net above the leaves has a double-width, double-spacing rule on Metal4
and Metal5. The SRAM clock pins come out up to about 0.25 ns early from the tree
itself, within the skew bound, and no deliberate skew is built.

Each clock gate (sg13g2_slgcp_1) shortens the high phase by 20 to 40 ps,
the more the larger its load, because its output rises slower than it
falls. The clock unit's output NAND lengthens it, and the tree's buffers
and inverters move it by a few ps each. Every sink is behind exactly one
gate or none: the spectrum FIFO's word and write pointer gates take the
free ``clk_core``, so no sink loses the high phase twice. The offset of
each gate's branch still depends on its load and on the tree that the
builder makes, and mode low reads 8 to 10 ps below mode full, from the
clock unit's two sources.

We therefore measure and correct each layout rather than fix sizes by rule.
After the tree and the timing repair, a stage (``flow/duty.tcl``) saves a
snapshot and times every ``clk_core`` sink in modes full and low at the
slow corner, each in a session of its own with placement estimates. It
takes the centre between the two modes and then chooses sizes in a trial
session: first the root cell that the clock unit drives, which moves every
sink alike, then for each gate the buffers or inverters that it drives,
upper gates first, and last the leaf drivers whose sinks still lie more
than 12 ps from the centre. Each choice is the size of the same kind
(2, 4, 8 or 16) that brings its sinks nearest the centre. The chosen sizes
are applied, kept from repair, legalized, and the snapshot is measured again.
The placement estimate reads about 6 ps above the sign-off parasitics
(5.9 ps on average over the sinks of the release 1.2 layout, both taken on
its routed DEF), so the stage's centre and figures allow for that. The
limit is the plan's 40 ps budget less 5 ps kept in hand, 35 ps in each mode
at the slow corner with the sign-off parasitics, and ``make check-clock``
judges it on the routed block. The 4.1 ns minimum pulse width on
``clk_core`` is checked by sign-off at every corner.

The trees from the clk_core and clk_fab roots to the gates and the ungated
registers toggle even with every unit gate closed, and they are most of the
idle power. After the tree is built, each of their leaves that is a size 8
or 16 becomes a size 4 where its output edge stays within 0.15 ns. Then
every cell of the ungated clk_fab tree, from the root down, takes the
smallest size of its kind (2, then 4) whose output edge stays within
0.15 ns. The tree builder balances the 73 ungated clk_fab registers against
the gated FIFO and register file branches with chains of single-load
buffers, which need no size 8 to carry one edge, and clk_fab has no
duty-cycle budget, so its whole ungated tree can be sized by its edges.
The ungated clk_core tree keeps its sizes above the leaves, because smaller
cells there slowed the root's edges and broke the duty-cycle figure. Both
steps run before the timing repair and the duty-cycle stage, which then see
the smaller cells. The 15% limit on idle power, missed at 15.12% once the
power recovery had cut the busy load by 28%, is met with the clk_fab step
(run record *Closure*, section *Release 1.3 trials*).

Timing budgets
--------------

The SRAM reads bind at the slow corner. POS gives data 6.56 to 6.86 ns after
its clock and a 512x64 macro 6.42 to 6.73 ns, against a period of 8.333 ns
less 0.25 ns of uncertainty and the scan flop's setup of about 0.34 ns, so
every read register sits at its macro's pins with nothing between. At
placement of the frozen RTL the worst read slack was +0.45 ns (CT0 and CAL0),
POS had +0.67 ns and TW +1.92 ns. The FFT banks give data after about 5.4 ns
and had at least 1.39 ns to spare. The stream and AHB port paths had at least
2.2 ns, and the reset inputs 1.3 ns.

The 133 MHz speed grade
-----------------------

The block has a second level, ``ifp_133``, with ``clk_ref`` at 133 MHz. It
is the same RTL, netlist and floorplan as the 120 MHz level ``ifp``, laid out
again against the faster clock, and it keeps the outline, the pins and the
pin order of the 120 MHz layout, so that it drops into the chip's floorplan
unchanged. ``clk_fab`` and ``clk_scan`` and every port budget stay as they
are at 120 MHz.

Both grades read the same mode constraints. The constraints take the
``clk_ref`` period from ``IFP_CLK_REF_PERIOD`` (8.333 ns unless it is set)
and derive every figure that follows from it, so the grade's constraints
differ from the 120 MHz level's in that one number. Its layout differs more:
the flow adds the skew at POS and a hold margin at the SRAM pins, described
below, and the scan chains are stitched on the grade's own placement.

.. list-table:: Figures of the two grades, as the constraints derive them
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Rule
     - 120 MHz
     - 133 MHz
   * - ``clk_ref`` and ``clk_core`` at full rate
     - period
     - 8.333 ns
     - 7.5 ns
   * - ``clk_half`` and ``clk_core`` at low rate
     - twice the period
     - 16.666 ns
     - 15.0 ns
   * - Setup uncertainty of ``clk_ref`` and full-rate ``clk_core``
     - 3%, rounded up to the next ps
     - 0.25 ns
     - 0.225 ns
   * - Setup uncertainty of ``clk_half`` and low-rate ``clk_core``
     - 3%, rounded up to the next ps
     - 0.5 ns
     - 0.45 ns
   * - Hold uncertainty
     - fixed
     - 0.05 ns
     - 0.05 ns
   * - Crossings, ``rst_ref_n``, scan crossings (``set_max_delay``)
     - one ``clk_ref`` period
     - 8.333 ns
     - 7.5 ns
   * - Minimum pulse of ``clk_core``
     - 4.1 ns scaled by the period, to the ps
     - 4.100 ns
     - 3.690 ns
   * - Room for duty-cycle error, half period less the minimum pulse
     - 
     - 67 ps
     - 60 ps

The rounding matters at 120 MHz, because 3% of 8.333 ns is 0.24999 ns,
which lies under the specification's 0.25 ns. The 4.1 ns minimum pulse of the
requirements belongs to the 120 MHz block and cannot hold at 7.5 ns, where
the ``clk_ref`` high phase is 3.75 ns. The grade takes 3.69 ns, the same
share of the period. Of its 60 ps of room, the block's duty-cycle budget
takes 35 ps, which leaves 25 ps for the duty-cycle error of ``clk_ref`` at
the pin. The other targets of the grade are those of the 120 MHz level:
insertion delay of 3.0 ns at full rate and 3.6 ns through the divider,
``clk_core`` skew of 0.6 ns with the SRAM clock pins and any deliberate skew
counted in, idle standard-cell power at most 15% of full load (at 133 MHz),
at most 2,400 core cycles an interferogram, and the same IR drop, layers
and decks.

Timing at 7.5 ns
~~~~~~~~~~~~~~~~

The release 1.3 layout, timed by sign-off under the grade's constraints
(run grade-measure-1), misses setup only in mode full at the slow corner:
30 endpoints, 3.485 ns in all. Twenty-eight are the POS read registers, by
0.119 to 0.131 ns, and two are ``u_spectral.product_b`` bits, by 7 ps, from
a path of logic depth. No macro input, crossing into ``clk_core`` or path
of the clock unit misses, and hold is unchanged (+0.027 ns at the fast
corner). The record *Speed grade* gives every mode and corner.

The table gives each macro's worst read path at 7.5 ns on the same layout,
from the timer's reports of the sign-off parasitics (``scripts/macro_margins.tcl``
and ``scripts/macro_margins.py``, run grade-margins-1). The access is the
macro's clock-to-data delay with the 5% derate, as sign-off applies it. The
budget is 7.5 ns less the 0.225 ns of uncertainty, the read register's setup,
the access and the data path from the macro's output to the read register. The macro pin is the late arrival of the launching edge and
the read register the early arrival of the capturing one, both derated; the
two columns after them give the same pins without derates. The margin before
skew is the slack that the read would have with the two pins at the same
arrival without derates: the slack less the read register's nominal arrival
after the macro's.

.. list-table:: Read paths of the ten macros at 7.5 ns, mode full, slow corner, on the release 1.3 layout (run grade-margins-1); times in ns
   :header-rows: 1

   * - Macro (read port)
     - Access
     - After the macro
     - Setup
     - Budget
     - CRPR
     - Macro pin, derated
     - Read register, derated
     - Macro pin, no derate
     - Read register, no derate
     - Slack
     - Margin before skew
   * - ``u_pos`` B
     - 6.950
     - 0.000
     - 0.321
     - 0.003
     - 0.092
     - 2.079
     - 1.853
     - 1.980
     - 1.951
     - -0.131
     - -0.101
   * - ``u_ct0`` A
     - 6.845
     - 0.227
     - 0.355
     - -0.152
     - 0.144
     - 1.869
     - 1.989
     - 1.780
     - 2.093
     - 0.112
     - -0.202
   * - ``u_ct1`` A
     - 6.821
     - 0.001
     - 0.328
     - 0.126
     - 0.124
     - 1.824
     - 1.946
     - 1.737
     - 2.037
     - 0.371
     - 0.071
   * - ``u_cal0`` A
     - 6.806
     - 0.154
     - 0.336
     - -0.021
     - 0.134
     - 1.931
     - 1.879
     - 1.839
     - 1.978
     - 0.061
     - -0.078
   * - ``u_cal1`` A
     - 6.810
     - 0.000
     - 0.327
     - 0.137
     - 0.138
     - 2.025
     - 1.801
     - 1.929
     - 1.896
     - 0.051
     - 0.084
   * - ``u_fft0`` A
     - 5.587
     - 0.497
     - 0.487
     - 0.703
     - 0.103
     - 2.100
     - 1.893
     - 2.000
     - 1.993
     - 0.600
     - 0.607
   * - ``u_fft1`` A
     - 5.590
     - 0.613
     - 0.510
     - 0.561
     - 0.105
     - 2.048
     - 1.929
     - 1.951
     - 2.030
     - 0.547
     - 0.467
   * - ``u_fft2`` A
     - 5.584
     - 0.654
     - 0.517
     - 0.520
     - 0.092
     - 2.047
     - 1.889
     - 1.949
     - 1.988
     - 0.455
     - 0.416
   * - ``u_fft3`` A
     - 5.585
     - 0.524
     - 0.488
     - 0.678
     - 0.105
     - 2.031
     - 1.931
     - 1.934
     - 2.033
     - 0.682
     - 0.584
   * - ``u_tw`` A
     - 5.460
     - 0.220
     - 0.366
     - 1.228
     - 0.092
     - 2.016
     - 1.917
     - 1.920
     - 2.018
     - 1.222
     - 1.124

CT0 and CAL0 have no margin before skew (-0.20 and -0.08 ns), because a
repair buffer between the macro and the read register takes 0.227 and
0.154 ns of their budget, but the tree already clocks their read registers
0.31 and 0.14 ns after the macro without derates, so their reads close at
+0.112 and +0.061 ns. The slack of each row equals its budget and credit
less the derated arrival of the macro pin after the read register, and the
report script checks that to the picosecond. POS has neither: its
clock pin arrives 0.03 ns after its read register's without derates and
0.23 ns after with them.

The POS read is the only one that needs help. It is a 512x32 two-port macro,
and its access at the load of one read register is 6.95 ns at the slow
corner, with the 5% derate. The reconvergence credit covers only the part of
the two clock paths above the point that they share, which is three levels
below the root, so the 5% derates on the rest of the two paths cost 0.197 ns,
0.105 ns net of the 0.092 ns credit, although the two clock pins arrive
within 0.03 ns of each other. Its budget is only 3 ps.
The condition for a read is its sign-off slack, not the order of its clock
pins. The 512x64 macros (CT0, CT1, CAL0, CAL1) close at +0.05 to +0.37 ns
with the tree's own arrivals, CT0 and CAL0 only through the order that the
tree happened to give them, and the 256-word macros keep at least +0.45 ns.
The grade's layout builds a tree of its own, so each read is judged again on
it by its sign-off slack; a 512x64 macro whose read misses there takes the
same move as POS below.

We build the skew at POS alone, and only on its read port. After the tree is
built, the port's clock gate (``u_pos.u_gate_b``), whose only load is the
macro's ``B_CLK``, is moved from its leaf net to the input net of the buffer
that drives that leaf. That takes one leaf buffer (about 0.14 ns at the slow
corner) off the macro's clock, and the read registers stay where they are.
The move is below the point that the two paths share, so the reconvergence
credit stays. The read closes once the macro's clock leads its read
registers by about 0.1 ns without derates, since its margin before skew is
-0.101 ns and each ps of lead gains about 1.05 ps of slack. The write port and the other nine macros
keep the tree's own arrivals. On the first layout of the grade the flow's
placement estimate read 0.044 ns before the move and 0.184 ns after it.

The move costs little elsewhere:

- Macro inputs of the read port (``B_ADDR``, ``B_MEN``, ``B_REN``) are
  captured about 0.14 ns earlier. They had at least 5.67 ns of setup slack at
  7.5 ns on the 1.3 layout.
- Hold at those pins gains the same 0.14 ns, since the capture edge comes
  earlier. No register is delayed, so the read registers' scan inputs keep
  their hold.
- The gate's enable check (``u_pos.u_gate_b`` ``GATE``) loses 0.14 ns of
  setup, against several ns of slack.
- Insertion delay does not grow, because the macro gets earlier and no sink
  later. The POS read port was among the latest ``clk_core`` sinks on the
  1.3 layout (2.08 ns against a latest sink of 2.13 ns), so moving it
  earlier keeps it inside the spread, and the skew figure (SRAM pins
  included) is judged on the routed block by ``make check-clock``.

The move comes before the timing repair and the duty-cycle stage, so both
work on the moved tree, and the stage may resize the buffer above the gate.
The lead, each read's slack and the skew are therefore judged on the routed
layout, not on the flow's estimate. The grade's own tree also has delay
chains that the 120 MHz tree lacks: strings of buf_8 cells, each driving one
cell of about 10 fF, which lengthen the high phase by 8 to 9 ps apiece, and
buf_4 cells that feed a unit gate alone and shorten it by 28 ps. Where the
gate heads and leaf drivers leave the duty-cycle target missed, the stage
sizes the cells above every sink still more than 20 ps off the centre, for
the sinks below each of them. A kept port buffer that legalization after the
tree has carried more than 70 um from its pin goes back to it.

The two ``u_spectral.product_b`` bits, 7 ps short, are logic depth, and
close by the flow's timing repair against the grade's constraints, which the
grade's layout runs from the same netlist. The macro inputs, the crossings
into ``clk_core`` (each held to one 7.5 ns period by ``set_max_delay``) and
the paths of the clock unit had room at 7.5 ns on the 1.3 layout and need
nothing of their own. The repair keeps a hold margin of its own at the SRAM inputs. The flow read
0.1 ns there on the 1.3 layout where sign-off read +0.027 ns (``u_ct1``
``A_DIN``, fast corner), because the flow's last repair sees global-route
parasitics. The grade's flow gives every SRAM clock pin a hold uncertainty
of 0.15 ns instead of 0.05 ns, so the repair leaves 0.1 ns more at each
SRAM input than elsewhere.

The square derivative
---------------------

The block has a third level, ``ifp_square``, for a chip whose slot for the
frame processor is square. It is the 120 MHz block from the same RTL and the
same synthesized netlist, with every limit of ``ifp`` except the aspect
ratio: the die is 1:1 instead of the requirements' 1.5:1, by design, at the
same die area and the same 53% utilization. Every interface stays on its
edge (frame stream west, spectrum stream east, AHB and ``irq`` north,
clocks, resets and test ports south). The floorplan, pin places and pin
order, power grid, clock tree and spare cells are its own, made by the same
scripts from an arrangement file and a pin file of its own.

Outline
~~~~~~~

The area of ``ifp``'s die, 3,515,436 um², is a square of 1874.95 um. The
nearest side on both the site grid (0.48 um) and the row grid (490 rows of
3.78 um inside the 11.34 um margins) is 1874.88 um, which gives a die of
3,515,175 um² (0.99993 of ``ifp``'s) and a core of 1854.72 x 1852.20 um.
The expected cell area is the same 0.668 mm², so the core is filled to 54.0%
by the floorplan generator's estimate, as at ``ifp``.

What binds is width. Two 512x64 macros side by side take 1568.96 of the
1854.72 um, and with the east pair on the last site-grid place inside the
core (x = 1080.00 um) they leave 285.44 um between them at the north and
south edges, 205.44 um between their halos. At ``ifp`` the same gap is
707 um, so TW sits in it, and POS sits just below it, beside the north pair
rather than under it. Here neither fits (POS needs 765 um with its halos,
TW 497 um), and the FFT block, 1485.66 um wide, fits only where no corner
macro is. The square therefore stacks everything between the corner pairs
in one column: TW, the two FFT rows and POS, in the order of the data flow
from south to north, with the units' logic in the bands between them and
beside them.

Macro places
~~~~~~~~~~~~

Every macro keeps its orientation and the side that its pin edge faces at
``ifp``. Places are the lower-left corners that the floorplan generator
writes, in um.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 22 32

   * - Macro
     - Place (x, y)
     - Orient.
     - Pin edge faces
     - Why here
   * - ``u_ct0``
     - 10.08, 1572.06
     - R0
     - south, the band above POS
     - ingest writes it from the west pins, the resampler reads it
   * - ``u_ct1``
     - 10.08, 11.34
     - MX
     - north, the strip below TW
     - the other half of the ping-pong pair
   * - ``u_cal0``
     - 1080.00, 1572.06
     - R0
     - south
     - the spectral stage reads it on its way to the east pins
   * - ``u_cal1``
     - 1080.00, 11.34
     - MX
     - north
     - the other calibration bank
   * - ``u_pos``
     - 594.24, 1212.12
     - R0
     - south, the resampler's band
     - the resampler reads the positions with every tap
   * - ``u_fft0``, ``u_fft1``
     - 194.40 and 977.76, 879.06
     - R0
     - south, the FFT channel
     - the butterfly loop
   * - ``u_fft2``, ``u_fft3``
     - 194.40 and 977.76, 541.80
     - MX
     - north, the FFT channel
     - the butterfly loop
   * - ``u_tw``
     - 729.12, 312.90
     - MX
     - north, its read strip under the gap between FFT2 and FFT3
     - twiddles go from its strip through the gap to the butterfly

The rules that give these places are those of ``ifp`` with a few data of
their own. TW goes centred 110 um above the south corner macros (a halo,
their 30 um read strip, a halo), since it has no room between them, and it
faces north. The FFT block goes 110 um above TW (a halo, TW's read strip, a
halo), with the FFT channel of 200 um as at ``ifp``. The plan as reviewed
had TW facing south, as at ``ifp``, 140 um above the south pair and 80 um
below the FFT block. The layout trials turned it (see *Layout trials*
below), at the same height of the column.
POS goes centred 140 um below the north corner macros, for the same reason
as TW. The north corner macros stand 100 um below the north edge, so that
the AHB pins have the whole edge (see Pins below). The generator checks
every pair of macros for overlap and for two halos between them, and every
macro for the core, and stops on a violation. An arrangement with TW sunk
into the south pair is kept among the test inputs, and the floorplan check
runs the generator on it and must see it stop.

Channels, from the south edge to the north edge along the column, and
across:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Between
     - Width
     - Holds
   * - south pair's tops and TW
     - 110.22 um
     - CT1's and CAL1's read strips
   * - TW and the south FFT row
     - 110.12 um
     - TW's read strip, under the gap between FFT2 and FFT3
   * - south and north FFT rows (FFT channel)
     - 200.29 um
     - the bank read strips and the butterfly
   * - north FFT row and POS
     - 196.09 um
     - the resampler and nonlinearity unit (116 um of rows, 86 um beside
       POS's own read strip)
   * - POS and the north pair's bottoms
     - 140.17 um
     - CT0's and CAL0's read strips, then 30 um (8 rows) for the register
       bus
   * - north pair's tops and the north edge
     - 100.14 um
     - 60 um of rows: AHB port buffers and registers
   * - CT1 and CAL1, and CT0 and CAL0, across
     - 285.44 um
     - the clock unit (south), the AHB register logic (north)
   * - FFT block and the west or east core edge
     - 184.3 um
     - the stream FIFOs, ingest and the spectral stage's output side

Every read strip is free: the strips of CT1 and CAL1 run 40 to 70 um above
the pair, below TW's halo, and TW's strip runs 40 to 70 um above TW, below
the halo of FFT2 and FFT3. CT0's and CAL0's strips run 40 to 70 um below the
pair, and POS's halo begins 100 um below it. POS reaches under the ends of
both macros: 17 of CT0's read-data pins (bits 47 to 63) and 17 of CAL0's
(bits 0 to 16) lie above it. Their read strips stay clear, with 30 um of
rows between each strip and POS's halo, so every read register sits at its
pins. At ``ifp`` POS sits 80 um below the north pocket but beside CT0 and
CAL0, not under them. The FFT banks' strips are those of ``ifp``.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 12 12 28

   * - Edge
     - Pins
     - Free stretch
     - Pitch
     - Layer
     - Behind the pins
   * - west
     - 67
     - 1289.38 um (242.68 to 1532.06)
     - 10.08 um
     - Metal3
     - port buffers, ``u_stream_in`` (665 um of edge used)
   * - east
     - 43
     - 1289.38 um
     - 10.08 um
     - Metal3
     - port buffers, ``u_stream_out``
   * - north
     - 98
     - 1854.72 um, the whole edge
     - 10.08 um
     - Metal4
     - 60 um of rows: port buffers, then ``u_ahb``
   * - south
     - 24
     - 205.44 um between the south pair's halos
     - 7.68 um
     - Metal4
     - the clock unit behind ``clk_ref`` (120 x 45 um), scan and reset buffers

With the north pair at the north edge, as at ``ifp``, the 98 north pins
would have the 205.44 um between the halos, a pitch of 2.06 um (four
Metal4 tracks). The pins would fit, but their 98 port buffers and the
``u_ahb`` logic (12,700 um² of cells, about 24,000 um² at the placement
density) would share a pocket of 205 x 191 um above POS's halo. Moving the
north pair down by 100 um gives the pins the whole edge at the full pitch
(98 pins at 10.08 um take 978 um, centred over the pocket and the two
macros) and gives their port buffers 60 um of rows under them. It costs
100 um of the column, which comes out of the resampler's band (86 um of
rows beside POS's read strip against 94 um at ``ifp``, counted the same
way). It does not give the register bus another way out. No signal crosses
a 512x64 macro from north to south (Metal1 to Metal4 are blocked over it
and Metal5 carries the grid's stripes), so every wire between the north
strip and the rest of the block still passes the 285.44 um opening between
CT0 and CAL0, and below it the 8-row band between their read strips and
POS's halo. ``u_ahb`` therefore sits in the pocket next to the opening,
with only the port buffers out along the strip, and the global route is
read over the opening and that band.

The south edge loses pitch (7.68 um against 10.08 um), because its
stretch is the same 205.44 um gap between the south pair. Its 24 pins are
clocks, resets and test ports, and the clock unit stands behind the
middle one, ``clk_ref``, as at ``ifp``. The pin order is the derivative's own
file, in the same order along each edge as ``ifp``'s, and the integration
notes give it.

Data flow against ``ifp``
~~~~~~~~~~~~~~~~~~~~~~~~~

The FFT recurrence loop, from read address to write-back through the
butterfly, lies inside the FFT block and its channel, which have the same
shape and spacing as at ``ifp`` (two 702.83 um banks a row, 80 um apart,
200 um between rows). Its wires are therefore the length
that they have at ``ifp``, and so is its delay: the loop's cycle count is
set in the RTL and does not change, and the worst setup slack of ``ifp``
(+0.677 ns in full at the slow corner) is the first estimate. The run
record compares the routed wire length of the loop's nets on both layouts.

The frame-to-spectrum path crosses more of the die. Ingest writes CT0 and
CT1, whose pin edges are 1369 um apart here against 1125 um at ``ifp``, and
the resampler reads CT1's strip from about 800 um away against 600 um. Every
one of these is a register-to-register path of one 8.333 ns cycle, and an
extra 250 um of buffered Metal3 or Metal4 adds about 0.15 ns, so no path
changes class. The spectral stage reads CAL0 and CAL1 across the same
1369 um and sends its output to the east pins, which sit in the middle of
the east edge between the two banks.

Clock insertion follows distance from ``clk_ref``. The pin is at
x = 937 um on the south edge. The farthest ``clk_core`` sinks are the read
registers at the far ends of CT0 and CAL0, in the strips 40 to 70 um below
them: CT0's bit 0 register lies 917 + 1517 = 2434 um from the pin along the
axes, against 2401 um for the same register at ``ifp``. The north strip's
registers (``u_ahb``) are farther, but they are on ``clk_fab``, which has
no insertion limit. At ``ifp`` the latest ``clk_core`` sink arrives 2.132 ns
after the pin (full rate) and 2.599 ns through the divider. Scaled by the
reach, 1.4% longer, the estimate is 2.16 ns and 2.64 ns against the limits
of 3.0 ns and 3.6 ns. Even a sink in a corner of the north strip (2779 um)
would give 2.40 ns and 2.93 ns. The skew budget of 0.6 ns and the
duty-cycle limit of 35 ps are checked on the routed block as at ``ifp``.

Power grid
~~~~~~~~~~

The grid is ``ifp``'s, drawn by the same script over the new die: Metal1
rails, TopMetal1 stripes of 4 um at 60 um pitch north and south (31 of each
net against 38), and Metal5 stripes of 2 um at 10 um pitch east and west
over every SRAM, so each macro's Metal4 bars meet Metal5 as at ``ifp``. The
512x64 macros cross 13 TopMetal1 stripes of each net and TW seven. The
chip's TopMetal2 straps keep the pitch and direction of ``ifp``'s (east and
west, 180 um, the nets half a pitch apart), and the IR-drop feed points are
where they cross the TopMetal1 stripes. Each level has its own feed-point
file, written from its own placed grid and checked against it by every
sign-off build: ``ifp``'s has 342 VDD and 304 VSS points on its 1530.90 um
die, the square's 310 of each on its 1874.88 um die. ``ifp``'s file would
put 7 of its 38 VDD columns outside the square and stop 345 to 435 um
short of its north edge.

Spare cells and hold
~~~~~~~~~~~~~~~~~~~~

The spare modules are placed by ``ifp``'s rule (every standard cell within
about 200 um of a module, control registers within 160 um), from the
square's own placement. The cover also counts every port pin as a cell,
because the output buffers of the north pins are added after the modules
are placed, in a strip where global placement leaves few cells, and it puts
no module on a placement region (a read strip or the clock unit's), from
which legalization would carry it away. The clock unit's root takes three
buffers here instead of two, because one spare flop near it joins
``clk_ref`` and the kit's fanout limit is 8.

From the first run the flow's hold repair keeps 0.1 ns more at every SRAM
input than elsewhere, as at the 133 MHz grade, so the fast-corner hold at
the macro inputs is not left at the +0.027 ns of ``ifp``'s layout. The run
record gives the flow's and sign-off's figures at those pins side by side.

Layout trials
~~~~~~~~~~~~~

The first layout, with TW facing south as at ``ifp``, read 1,023 overflows
at global route against 5 at ``ifp``, 860 of them in the 80 um gap between
FFT2 and FFT3. Global placement put the butterfly in the wide rows east of
TW, below the banks, where ``ifp``'s floorplan has no such room, and its
wires to the banks' pin edges cross into the channel through that gap. Two
changes aimed at the butterfly's place made it worse: keeping the FFT logic
and the nonlinearity unit in the channel between the read strips
(15,172 overflows, -1.71 ns at global route) and widening the gap to 160 um
(1,793 overflows). Turning TW to face north, with its read strip under the
gap, left 1,225 overflows and did not move the butterfly either. The
detailed router clears the overflow with no violation in every trial, and
the sign-off slack of the layout kept (TW facing north) is met, so the
derivative keeps that arrangement and the overflow is listed as open.

The butterfly's place does not lengthen the FFT loop much. The nets on the
four banks, TW and the FFT's own registers come to 445 mm of routed wire on
the square against 426 mm at ``ifp`` (4.6% more), where the butterfly also
lies outside the channel, east of the block (``scripts/bank_wires.py`` on
both routed layouts). The whole block's global route is 8% longer (3.87 m
against 3.58 m). On the layout kept, 1,172 of the 1,283 overflows lie in
the gap between FFT2 and FFT3, and none over the north strip, the opening
between CT0 and CAL0 or the band below it.

The clock tree of the first layout kept (square-5) missed the skew with the
SRAM clock pins, 0.668 ns against 0.6 ns: the duty-cycle stage's chain pass
delayed the butterfly's registers by 0.3 ns, and the SRAM pins, each on its
own gate and one buffer high in the tree, were the earliest sinks. Its
mode-low timing model also gave the scan outputs up to 11.9 ps less slack
than the flat block, from the RC of the ``clk_ref`` pin's net, which the
model adds to a ramp at the pin. The derivative now gives each SRAM clock
pin that arrives more than 0.5 ns before the latest sink one buffer more
after the duty-cycle stage, and the ``clk_ref`` pin drives one sg13g2_buf_2
beside it, the size that leaves the two modes' duty cycles as far apart as
without a buffer. On the layout kept (square-10) the skew is 0.532 ns, the
duty-cycle distortion 26.2 and 33.4 ps, the insertion 2.700 and 3.182 ns,
and the models agree with the flat block within 7.3 ps. The run record
*Square derivative* gives the trials.

