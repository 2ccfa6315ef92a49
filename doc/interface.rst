Stangeria-IFP interface
=======================

Stangeria-IFP takes tiles of four detector pixels on a 64-bit AXI4-Stream slave
port and returns each pixel as 128 calibrated complex spectral bins on a 32-bit
AXI4-Stream master port. Both streams and the AHB-Lite register port run on
``clk_fab``. The processing core runs on ``clk_core``, which is ``clk_ref``
(120 MHz) at full rate or ``clk_ref`` divided by two (60 MHz) at low rate. This
page gives everything that is visible at the ports and in the registers. The
internal structure is in the plan. The silicon exists in metal revisions 0 to
3, which differ only in ``ID``, in how dropped tiles are counted and in how
the core is taken into reset (see Metal revisions).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Clock
     - Edge
     - Function
   * - ``frm_tdata[63:0]``
     - in
     - clk_fab
     - west
     - Frame stream data, one tile beat
   * - ``frm_tvalid``
     - in
     - clk_fab
     - west
     - Frame stream valid
   * - ``frm_tlast``
     - in
     - clk_fab
     - west
     - Last beat of a tile
   * - ``frm_tready``
     - out
     - clk_fab
     - west
     - Frame stream ready, low while the core is held in reset
   * - ``spc_tdata[31:0]``
     - out
     - clk_fab
     - east
     - One spectral bin, imaginary part in bits 31:16, real part in bits 15:0
   * - ``spc_tuser[7:0]``
     - out
     - clk_fab
     - east
     - Bin tag, see below
   * - ``spc_tvalid``
     - out
     - clk_fab
     - east
     - Spectrum stream valid
   * - ``spc_tlast``
     - out
     - clk_fab
     - east
     - Last bin of a pixel
   * - ``spc_tready``
     - in
     - clk_fab
     - east
     - Spectrum stream ready
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - clk_fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - clk_fab
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - clk_fab
     - north
     - Interrupt, level, active high
   * - ``clk_ref``
     - in
     -
     - south
     - 120 MHz reference clock
   * - ``clk_fab``
     - in
     -
     - south
     - 100 MHz fabric clock, asynchronous to ``clk_ref``
   * - ``clk_scan``
     - in
     -
     - south
     - 25 MHz scan shift clock
   * - ``rst_ref_n``
     - in
     - async
     - south
     - Core reset, active low
   * - ``rst_fab_n``
     - in
     - clk_fab
     - south
     - Fabric reset (AHB ``HRESETn``), active low
   * - ``test_mode``
     - in
     - static
     - south
     - Selects ``clk_scan`` for every scan flop and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - clk_scan
     - south
     - Scan shift enable, also holds every unit and memory clock gate open
   * - ``scan_in[7:0]``
     - in
     - clk_scan
     - south
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - clk_scan
     - south
     - Scan chain outputs, tied low in the RTL and connected by scan insertion

Tile format
-----------

A tile is exactly 1,155 beats of 64 bits. ``frm_tlast`` is high on beat 1154
and on no other beat. Fields of 16 bits are packed with pixel 0 in bits 15:0,
pixel 1 in bits 31:16, pixel 2 in bits 47:32 and pixel 3 in bits 63:48.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Beat
     - Content
   * - 0
     - Header. Bits 7:0 hold the format code, which must be ``8'h5A``. Bit 8 is
       the band (0 or 1). Bits 31:16 hold the tile sequence number. Bits 63:32
       and 15:9 are reserved and ignored.
   * - 1
     - Nonlinearity coefficient ``a2`` of each pixel, signed, in units of
       2^-15 (see the plan, Nonlinearity correction).
   * - 2
     - Off-axis factor ``c`` of each pixel, unsigned, 1.15 fixed point
       (``16'h8000`` is 1.0).
   * - 3 to 514
     - Calibration. Beat ``3 + 128 p + j`` holds bin ``j`` of pixel ``p``:
       offset real part in bits 15:0, offset imaginary part in bits 31:16,
       gain real part in bits 47:32 and gain imaginary part in bits 63:48, all
       signed. Gain is 1.15 fixed point.
   * - 515 to 642
     - Laser-fringe positions. Beat ``515 + q`` holds positions ``4q`` to
       ``4q + 3``, position ``4q`` in bits 15:0. A position is an unsigned
       sample index with 9 integer and 7 fraction bits.
   * - 643 to 1154
     - Frames. Beat ``643 + n`` holds sample ``n`` of each pixel, signed, as
       four 16-bit fields in pixel order.

A tile is malformed when its header has another format code, when
``frm_tlast`` arrives before beat 1154, or when beat 1154 arrives without
``frm_tlast``. A malformed tile is dropped whole: no spectrum is produced for
it, ``DROP_COUNT`` is incremented and ``IRQ_STATUS.DROP`` is set. After a beat
1154 without ``frm_tlast``, every following beat up to and including the next
``frm_tlast`` belongs to the dropped tile. Positions must be non-decreasing
within a tile. A tile whose positions decrease is processed, but its spectra
are not specified.

From revision 2, ingest takes no beat from the frame FIFO in the ``clk_core``
cycle after a drop. Two drops are then at least two ``clk_core`` cycles
apart, and every drop reaches the register file across the clock crossing, at
120 MHz and at the 133 MHz grade, at either rate and across a rate switch.
The pause is one core cycle of back-pressure, which reaches ``frm_tready``
only when the frame FIFO is full. In revisions 0 and 1 drops that come close
together can be counted as one (see Metal revisions).

Spectrum stream
---------------

Each pixel leaves as 128 beats, bins ``j = 0`` to 127 in order, with
``spc_tlast`` on bin 127. Pixels leave in tile order and, within a tile, in
pixel order 0 to 3. ``spc_tdata`` holds the calibrated bin ``S[j]`` (see the
plan, Spectral stage), real part in bits 15:0 and imaginary part in bits 31:16.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``spc_tuser``
     - Meaning
   * - 1:0
     - Pixel index within its tile
   * - 2
     - Band, from the tile header
   * - 3
     - Abort. Set only on a beat that ends a pixel cut short by a reset. That
       beat carries ``spc_tlast`` = 1 and ``spc_tdata`` = 0.
   * - 7:4
     - Bits 3:0 of the tile sequence number

The stream follows AXI4-Stream. Once ``spc_tvalid`` is high, ``spc_tdata``,
``spc_tuser`` and ``spc_tlast`` are held until ``spc_tready`` takes the beat,
through any core reset. ``rst_fab_n`` is the stream's ``ARESETn`` and clears
``spc_tvalid``, with no abort beat.

A pixel is cut by a core reset when the last beat that reached the output
register is not its ``tlast`` beat. The abort beat follows that beat, even if
the reset has already ended, and carries its ``spc_tuser`` bits 7:4 and 2:0. A
pixel none of whose beats reached the output register is dropped without an
abort beat.

Register map
------------

The AHB-Lite port decodes ``ahb_haddr[15:0]``. Only word transfers
(``ahb_hsize`` = 2) at word-aligned addresses are accepted. Every other
transfer, and any access to an unmapped address, gets the two-cycle ERROR
response. ``ahb_hburst`` and ``ahb_hprot`` are ignored. Registers have no wait
states. ``ahb_hrdata`` is valid only in the data phase of a read and holds
its value between accesses. Twiddle window accesses are held with
``ahb_hreadyout`` low until the core answers: at most 9 ``clk_fab`` cycles at
full rate and 14 at low rate, and at most 27 when the address phase ends less
than 15 cycles after the data phase of a ``CTRL`` write that changed
``RATE_LOW`` (or reversed such a change), because the clock switch stops
``clk_core`` meanwhile. At the 133 MHz grade the figures are 9, 13, 25 and
14 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - by revision
     - Bits 31:4: block identifier and design revision, 0x1F90_010. Bits 3:0
       ``METAL_REV``: metal revision, 0 for the base layers (see Metal
       revisions). Each bit is driven by a tie cell with one of the other
       value beside it (see Spare cells and metal-only changes in the plan).
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - Bit 0 ``RUN``: ingest accepts tiles. Bit 1 ``RATE_LOW``: 1 selects the
       low rate. Bit 2 ``TW_HOLD``: 1 asks the FFT to stop after its current
       pixel, so the twiddle window can open.
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x0000_0002
     - Bit 0 ``TW_OPEN``: the FFT has stopped and is idle, the twiddle window is
       open. Bit 1 ``CORE_RESET``: the core is held in reset. Bit 2
       ``RATE_IS_LOW``: ``clk_core`` runs from the low-rate source. It
       follows within 18 ``clk_fab`` cycles of the data phase of the
       ``CTRL`` write, a reversed switch included (17 at the 133 MHz grade).
   * - 0x000C
     - ``IRQ_STATUS``
     - W1C
     - 0x0000_0000
     - Bit 0 ``DROP``: a malformed tile was dropped. Bit 1 ``TILE``: a tile
       was counted in ``TILE_COUNT``. Bit 2 ``DROP_LOST``, from revision 2: a
       drop found ``DROP_COUNT`` at 0xFFFF and was not counted. Bit 2 reads 0
       in revisions 0 and 1.
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - Same bits as ``IRQ_STATUS``, so bit 2 enables ``DROP_LOST`` from
       revision 2 and reads 0 in revisions 0 and 1. ``irq`` is high while
       any enabled status bit is set.
   * - 0x0014
     - ``DROP_COUNT``
       (revisions 0 and 1)
     - RO
     - 0
     - Dropped tiles, 16 bits, saturating. Cleared by any write to ``DROP_COUNT``.
   * - 0x0014
     - ``DROP_COUNT``
       (revision 2)
     - RC
     - 0
     - Dropped tiles, 16 bits, saturating at 0xFFFF. A read returns the count
       with any drop in the cycle of its address phase, and the count
       restarts from 0 on the edge that ends that phase. A read that gets
       the ERROR response leaves the count as it is. Writes get OKAY and are
       ignored.
   * - 0x0018
     - ``TILE_COUNT``
     - RO
     - 0
     - Tiles, 16 bits, wrapping. A tile is counted, and ``TILE`` set, when
       the last bin of its pixel 3 enters the spectrum FIFO, at most 2
       ``clk_fab`` cycles before that bin is offered on ``spc_*`` (and at most
       one cycle after it) when no bin waits ahead of it. Each bin ahead of
       it (at most 7) and each cycle in which ``spc_tready`` holds a beat
       back delays the offer by one more cycle. A core reset after that
       point can still cut the pixel, which then ends with the abort beat.
   * - 0x001C
     - ``BAND_START``
     - RW
     - 0x0000_0000
     - Bits 8:0 ``K0_BAND0`` and bits 24:16 ``K0_BAND1``: first bin index
       ``k0`` of the wavenumber axis for each band.
   * - 0x0400 to 0x07FC
     - ``TWIDDLE[0:255]``
     - RW
     - undefined after power-up, kept through ``rst_ref_n`` and
       ``rst_fab_n`` (revision 3)
     - Twiddle ``W^k`` at offset ``0x400 + 4k``: real part in bits 15:0 and
       imaginary part in bits 31:16, signed 2.14 fixed point.

Reserved bits, bits 31:16 of ``DROP_COUNT`` and ``TILE_COUNT`` included, read
0 and ignore writes. Configuration registers (``CTRL``, ``IRQ_ENABLE``,
``BAND_START``) are reset by ``rst_fab_n`` only and survive a ``rst_ref_n``.

The twiddle memory is undefined after power-up and, from revision 3, kept
through ``rst_ref_n`` and ``rst_fab_n``. In revisions 0 to 2 a reset that
meets a twiddle write can damage another twiddle (see Metal revisions).
Software must load all 256 twiddles
(``W^k`` = round(16384 cos(2 pi k / 512)) - i round(16384 sin(2 pi k / 512)))
before the first tile. To load them, software sets ``CTRL.TW_HOLD`` and waits
for ``STATUS.TW_OPEN``. The FFT stops at the end of its current pixel, and the
window opens once the stop is seen in ``clk_fab``. A ``STATUS`` read or a
twiddle access whose address phase lies less than 28 ``clk_fab`` cycles after
the data phase of the ``CTRL`` write that set ``TW_HOLD`` (or changed
``RATE_LOW`` during the wait) finds ``TW_OPEN`` at 0. Clearing ``TW_HOLD``
closes the window at once, before the FFT may restart.

Metal revisions
~~~~~~~~~~~~~~~

The block is made in three mask sets: ``ifp`` (120 MHz), ``ifp_133`` (the
133 MHz grade) and ``ifp_square`` (the square derivative). Metal-only changes
give them the revisions below, and software reads the revision in
``ID.METAL_REV``. A value means the same function on every mask set.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 50

   * - ``METAL_REV``
     - ``ID``
     - Mask sets
     - Function
   * - 0
     - 0x1F90_0100
     - ``ifp``, ``ifp_133``, ``ifp_square``
     - Base layers
   * - 1
     - 0x1F90_0101
     - ``ifp``
     - Base function, with the new ``ID`` as the only change
   * - 2
     - 0x1F90_0102
     - ``ifp``, ``ifp_133``, ``ifp_square``
     - Revised drop accounting. ``ifp_133`` and ``ifp_square`` go straight
       from revision 0 to revision 2.
   * - 3
     - 0x1F90_0103
     - ``ifp``, ``ifp_133``, ``ifp_square``
     - Revision 2, with the core reset asserted on a ``clk_core`` edge, so
       that the twiddle table survives every reset

Revision 2 changes the drop accounting and revision 3 the assertion of the
core reset. Everything else in the register map, on both streams and in the
core is the same in every revision. Text in this document that is marked
with a revision holds on that silicon only, and "from revision 2" includes
revision 3. Revision 2 removes three weaknesses of revisions 0 and 1:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Weakness of revisions 0 and 1
     - Revision 2
   * - Drops closer together than about one ``clk_fab`` period merge in the
       crossing. Each drop toggles a signal in ``clk_core``, and the register
       file sees the toggle through a two-flop synchronizer and an edge
       compare, so two toggles between two ``clk_fab`` edges cancel.
       One-beat malformed tiles drop on consecutive core cycles at full rate
       (8.33 ns core period against 10 ns of ``clk_fab``) and after a switch
       from low to full rate with the frame FIFO full, and such a run is
       counted short.
     - Ingest takes no beat in the core cycle after a drop (see Tile format),
       so every drop is counted.
   * - Software reads ``DROP_COUNT`` and then writes it to clear it. A drop
       between the read and the write is lost, and for a real CPU the write
       comes tens of cycles later. A drop in the data phase of the write is
       lost as well.
     - The read clears the count and writes are ignored. Software written
       for the base (read, then write to clear) runs unchanged and loses
       nothing.
   * - A drop that finds the count at 0xFFFF leaves no trace but
       ``IRQ_STATUS.DROP``.
     - Such a drop sets ``IRQ_STATUS.DROP_LOST``, which ``IRQ_ENABLE`` bit 2
       can pass to ``irq``.

As an example on revision 2, take ``DROP_COUNT`` at 5. A read whose address
phase meets a drop returns 6. A drop in the next cycle then leaves the count
at 1, which the next read returns. ``DROP_LOST`` is W1C like bits 0 and 1 and
is reset by ``rst_fab_n`` with the rest of ``IRQ_STATUS``. ``IRQ_ENABLE``
bit 2 is a configuration bit like the others of its register.

Revision 3 removes one weakness of revisions 0 to 2:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Weakness of revisions 0 to 2
     - Revision 3
   * - A core reset (from ``rst_ref_n`` or ``rst_fab_n``) clears the core at
       once, at any moment of a ``clk_core`` cycle. When it meets a twiddle
       write just before the edge that writes the memory, the memory's
       address, data and enables move inside its setup window, and a
       twiddle other than the one written can be damaged. No status bit
       shows it, and every later spectrum of both bands is wrong until the
       table is loaded again.
     - The core reset is asserted on the second ``clk_core`` edge after the
       request (see Resets), so a twiddle write either completes or never
       starts, and the other 255 twiddles are kept.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Twiddle access while ``TW_OPEN`` is 0
     - ERROR response, the twiddle memory is not touched.
   * - Twiddle access that finds the FFT running in ``clk_core`` (the hold was
       cleared while the access crossed)
     - ERROR response, the twiddle memory is not touched.
   * - Write to ``IRQ_STATUS`` in the same cycle as a new event on the same
       bit, a lost drop on ``DROP_LOST`` included (revision 2)
     - The event wins: the bit stays set.
   * - Write to ``DROP_COUNT`` in the same cycle as a drop (revisions 0
       and 1)
     - The count is cleared and the drop is lost from the count (the
       ``DROP`` status bit is still set).
   * - Write to ``DROP_COUNT`` in the same cycle as a drop (revision 2)
     - OKAY. The drop is counted and the write is ignored.
   * - Read of ``DROP_COUNT`` below 0xFFFF in the same cycle as a drop
       (revision 2)
     - The read returns the count with that drop. The count restarts from 0
       on the edge that ends the read's address phase, so a drop in the next
       cycle is counted as 1.
   * - Read of ``DROP_COUNT`` at 0xFFFF in the same cycle as a drop
       (revision 2)
     - The read returns 0xFFFF, ``DROP_LOST`` is set and the count restarts
       from 0.
   * - Two reads of ``DROP_COUNT`` back to back (revision 2)
     - The second read returns the drop of its own address phase alone (0 or
       1), because the count restarted at the end of the first read's
       address phase. The count then restarts again.
   * - ``RATE_LOW`` written while a tile is in flight
     - Allowed at any time. The clock switch completes within 8 cycles of the
       slower source, and no data is lost or changed.
   * - ``BAND_START`` written while tiles are in flight
     - The core takes a new copy when the write has crossed into ``clk_core``.
       A pixel whose spectral stage has started keeps the old value for all
       its bins, and every pixel whose spectral stage starts more than 21
       ``clk_fab`` cycles after the write's data phase uses the new value
       (19 at the 133 MHz grade). Copies are sent at least 24 cycles apart.
       A write less than 24 cycles after the last copy was sent waits for
       the end of that spacing, the copy then carries the last value
       written, and values written in between are never used. Pixels that
       start more than 44 cycles after such a write (42 at the grade) use
       it.
   * - AHB access to a core resource (twiddle window) while the core is in
       reset or being reset
     - ERROR response. A twiddle write that was already on its way to the
       core when the reset began may or may not have been written, and from
       revision 3 every other twiddle is kept. In revisions 0 to 2 the reset
       can damage another twiddle (see Metal revisions).
   * - Read right after a write to the same register
     - The read returns the new value.
   * - Write to ``ID``, ``STATUS`` or ``TILE_COUNT``, or to ``DROP_COUNT``
       from revision 2
     - OKAY, ignored.
   * - Drop or tile event near a core reset
     - A drop or tile event less than one ``clk_fab`` cycle before
       ``rst_ref_n`` falls may be lost from ``DROP_COUNT``, ``TILE_COUNT`` and
       ``IRQ_STATUS``; every earlier event is counted, and one up to 3 cycles
       after the fall may still be. The event is the end of the core cycle in
       which the tile is dropped, or in which the last bin of its pixel 3
       enters the spectrum FIFO. ``rst_fab_n`` clears the counts and
       ``IRQ_STATUS`` with the rest of the register file.
   * - AHB access in the first cycles after ``rst_fab_n`` rises
     - Accepted. The data phase is held with ``ahb_hreadyout`` low until the
       register file has left reset, then completes normally.

Resets
------

``rst_ref_n`` resets the clock unit and the core datapath (every tile, pixel
and FIFO in flight). ``rst_fab_n`` resets the register file, both stream
interfaces and, through the same path, the core datapath. Configuration
registers survive ``rst_ref_n``. Each reset must be held low for at least
300 ns (the minimum length derived in the plan). ``rst_fab_n`` is the AHB
``HRESETn`` and must be released synchronously to ``clk_fab``. ``rst_ref_n``
may be asserted and released at any time. ``clk_ref`` and ``clk_fab`` must run
during every reset.

While the core is in reset, and while it is being taken into or out of reset,
``frm_tready`` is low and ``STATUS.CORE_RESET`` is 1. ``frm_tready`` is low
from the fourth or fifth rising ``clk_fab`` edge after ``rst_ref_n`` falls
(the fifth when the fall comes just before an edge). A beat taken
on the edge where it falls belongs to the tile in flight, which the reset
flushes. A pixel that was leaving on the spectrum stream when the core reset
began is ended by one abort beat after its last delivered bin. A beat that
was already offered stays offered until it is taken.

The fabric side requests the core reset one ``clk_fab`` cycle after it has
raised ``STATUS.CORE_RESET``. In revisions 0 to 2 the core reset is asserted
at once. From revision 3 it is asserted on the second ``clk_core`` edge after
the request, so that the twiddle memory's inputs change only on a
``clk_core`` edge and a twiddle write either completes or never starts. The
core runs those two cycles on, and the events and spectrum words that it
sends meanwhile are discarded.

``STATUS.CORE_RESET`` falls 5 to 11 ``clk_fab`` cycles after the later of
the two releases. After the core has left reset, ``frm_tready`` rises within
8 ``clk_fab`` cycles, provided that ``CTRL.RUN`` is 1.
