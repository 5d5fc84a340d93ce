Moonrise-ME interface
=====================

Moonrise-ME connects to the encoder through four valid/ready streams on
``core_clk``, one request/acknowledge register port on ``cfg_clk``, two
asynchronous resets and the scan ports. This document gives everything that is
seen at those ports, so that the block can be verified from it alone. Pixels are
8-bit luma samples, vectors are in whole pixels, and all multi-bit fields are
unsigned unless they are called signed (two's complement).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - south
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - north
     - Register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - Register reset, active low
   * - ``pix_valid``, ``pix_ready``
     - in, out
     - 1, 1
     - core
     - west
     - Current pixel stream handshake
   * - ``pix_first``
     - in
     - 1
     - core
     - west
     - Beat is an MB header
   * - ``pix_data``
     - in
     - 128
     - core
     - west
     - Header fields or one row of 16 pixels
   * - ``fetch_valid``, ``fetch_ready``
     - in, out
     - 1, 1
     - core
     - west
     - Reference fetch stream handshake
   * - ``fetch_first``
     - in
     - 1
     - core
     - west
     - First beat of a frame's fetch
   * - ``fetch_frame``
     - in
     - 4
     - core
     - west
     - Frame number modulo 16, read with ``fetch_first``
   * - ``fetch_data``
     - in
     - 128
     - core
     - west
     - One 16-pixel row segment of a reference stripe
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - core
     - east
     - Result stream handshake
   * - ``res_last``
     - out
     - 1
     - core
     - east
     - Last beat of an MB's result
   * - ``res_data``
     - out
     - 64
     - core
     - east
     - Result beat
   * - ``bits_valid``, ``bits_ready``
     - in, out
     - 1, 1
     - core
     - east
     - Bit-count feedback handshake
   * - ``bits_first``
     - in
     - 1
     - core
     - east
     - Count of a frame's first MB
   * - ``bits_count``
     - in
     - 32
     - core
     - east
     - Bits spent on one coded MB
   * - ``cfg_req``, ``cfg_ack``
     - in, out
     - 1, 1
     - cfg
     - north
     - Register access handshake
   * - ``cfg_write``
     - in
     - 1
     - cfg
     - north
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - cfg
     - north
     - Register number
   * - ``cfg_wdata``, ``cfg_rdata``
     - in, out
     - 32, 32
     - cfg
     - north
     - Write and read data
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - Test mode, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - south
     - Scan chains (chain 0 on ``cfg_clk``, chains 1 to 7 on ``core_clk``)

In functional operation ``scan_en`` and ``test_mode`` are held low.

Streams
-------

A stream transfers one beat in every ``core_clk`` cycle in which valid and ready
are both high. The sender must not make valid depend on ready, and must hold the
beat's data and framing bit stable while valid is high and ready is low. The
block never drops or duplicates a beat that it has accepted, except as described
under Resets. Every ready output comes straight from a register, and every input
but ``res_ready`` is registered next to its pin. ``res_ready`` drives the load
enable of the result output register directly.

Pixel stream
~~~~~~~~~~~~

Every macroblock (MB) of a frame is sent as one header beat with
``pix_first`` high, followed by 16 row beats with ``pix_first`` low, top row
first. MBs come in raster order. A frame has exactly W x H MBs, where W and H
are the frame size in force for that frame (register ``FRAME_SIZE``).

.. list-table:: Header beat (``pix_first`` = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - ``intra_cost``
     - Intra cost of this MB, computed upstream
   * - 18
     - ``frame_start``
     - This MB is the first MB of a frame
   * - 19
     - ``bg_refresh``
     - The frame is a background-refresh frame (read only when ``frame_start`` is 1)
   * - 23:20
     - ``frame_number``
     - Frame number modulo 16 (read only when ``frame_start`` is 1)
   * - 127:24
     - 
     - Ignored

A row beat holds pixel x of the row (x = 0 is the leftmost) in
``pix_data[8x+7:8x]``. Row beats of a background-refresh frame are accepted and
discarded.

Fetch stream
~~~~~~~~~~~~

The fetch stream fills two reference windows, P (the previous frame) and B (the
background frame). It carries no fetch for a background-refresh frame. A beat
holds 16 pixels of one row of one stripe, in the same byte order as a row beat.

A stripe is a 16-pixel wide column of a window, sent as 48 beats, window rows
0 to 47 in order. Window row r of MB row ``my`` is frame row 16 ``my`` - 16 + r.
Stripe s of MB row ``my`` (s = 0 to W + 2) covers frame columns 16 s - 24 to
16 s - 9. The fetch source supplies every pixel of a stripe, including those
outside the frame (it pads them as the codec requires), and the block uses what
it receives.

For each frame, the stripes are sent in this order:

#. B stripe 0 and P stripe 0 of MB row 0 (``fetch_first`` is high on the first
   beat of the B stripe).
#. For every MB row ``my``:

   a. B stripes 1, 2 and 3, then P stripes 1, 2 and 3 of row ``my``.
   b. For every MB column ``mx`` from 0 to W - 1, a B stripe and then a P
      stripe. For ``mx`` < W - 1 this is stripe ``mx`` + 4 of row ``my``. For
      ``mx`` = W - 1 it is stripe 0 of row ``my`` + 1, and in the last row of
      the frame this pair is not sent.

A frame thus has H x (2 W + 6) stripes. For example, a frame of W = 2 and H = 2
sends B0 P0, then B1 B2 B3 P1 P2 P3 B4 P4 and row 1's B0 P0, then row 1's B1 B2
B3 P1 P2 P3 B4 P4.

``fetch_first`` starts a new frame's order wherever it appears, and
``fetch_frame`` gives that frame's number with it. The pixel and fetch sources
number frames alike, counting up by one modulo 16, so that the two streams of
one frame carry the same number. The block compares the numbers only after a
core reset (see Resets). The block
accepts a stripe's beats only when the window slot that the stripe goes into is
free, so ``fetch_ready`` can be low for long periods. In continuous traffic the
first two stripes of the next frame are accepted during the last MB of the
current frame.

Result stream
~~~~~~~~~~~~~

Each MB gives exactly four 64-bit beats, in MB order, with ``res_last`` high on
the fourth. Reserved bits are 0. Vector components are signed 8-bit, vx
positive to the right and vy positive downwards.

.. list-table:: Result beat 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``mode``
     - 0 previous, 1 background, 2 skip, 3 intra
   * - 2
     - ``part8x8``
     - For previous and background: the four 8x8 partitions were chosen. 0
       for skip and intra
   * - 8:3
     - ``qp``
     - QP of this MB
   * - 16:9
     - ``mb_x``
     - MB column
   * - 24:17
     - ``mb_y``
     - MB row
   * - 25
     - ``frame_start``
     - First MB of its frame
   * - 26
     - ``bg_refresh``
     - MB of a background-refresh frame
   * - 44:27
     - ``cost``
     - Cost of the chosen mode
   * - 51:45
     - ``lambda``
     - Lambda of this MB
   * - 52
     - ``bg_skip``
     - Set in the ECO revision when the MB is a background skip, reserved in
       the base revision
   * - 63:53
     - 
     - Reserved

.. list-table:: Result beat 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0, 15:8
     - ``vx``, ``vy``
     - MB vector of the chosen mode
   * - 23:16, 31:24
     - ``pred_x``, ``pred_y``
     - Predicted vector
   * - 47:32
     - ``sad``
     - 16x16 SAD at the MB vector
   * - 63:48
     - 
     - Reserved

Beat 2 holds the vectors of the four 8x8 partitions, partition k (0 top left,
1 top right, 2 bottom left, 3 bottom right) at ``[16k+7:16k]`` (vx) and
``[16k+15:16k+8]`` (vy).

.. list-table:: Result beat 3 (``res_last`` = 1)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - ``cost_prev``
     - Previous-frame cost
   * - 35:18
     - ``cost_bg``
     - Background cost
   * - 53:36
     - ``cost_intra``
     - Intra cost from the header
   * - 63:54
     - 
     - Reserved

What each mode reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``cost``
     - MB vector and ``sad``
     - Partition vectors
   * - previous
     - ``cost_prev``
     - P best 16x16
     - P best 8x8
   * - background
     - ``cost_bg``
     - B best 16x16
     - B best 8x8
   * - skip
     - SAD at the predicted vector
     - predicted vector, its P SAD
     - predicted vector, four times
   * - intra
     - ``cost_intra``
     - zero
     - zero
   * - background skip (``mode`` 1, ``bg_skip`` 1, ECO revision only)
     - B SAD at (0, 0)
     - zero, B SAD at (0, 0)
     - zero

A background skip has ``part8x8`` = 0 and is coded from the background at
(0, 0) with no residual. It is defined under Revisions in the specification,
with the rule that chooses it. The base revision never sets ``bg_skip``, and a
consumer that ignores the bit reads such an MB as a background MB at (0, 0).

For an MB of a background-refresh frame the mode is intra, ``part8x8`` is 0,
``pred_x`` and ``pred_y`` are 0, and ``cost_prev`` and ``cost_bg`` are 3FFFF
(hex).

Bit-count feedback
~~~~~~~~~~~~~~~~~~

The entropy coder returns one 32-bit count for every MB result, in MB order,
with ``bits_first`` high on the count of a frame's first MB. Skipped and intra
MBs get a count too, which may be 0, so a frame of W x H MBs has exactly W x H
counts and an all-skip frame still marks its start. The block accepts counts
as they arrive and holds up to 16 of them, with ``bits_ready`` low while all 16
wait. Rate control uses count k of a frame once MB k + L - 1 of that frame has
been given its QP, or once every MB of the frame has, where L =
max(``RC_LAG``, 2) (see Rate control in the specification). The coder must
send count k without waiting for the result of MB k + L or a later MB. Such a
coder, sending count k only after it has received MB k's result, never
deadlocks the block, even if it holds ``res_ready`` low until that count is
taken.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The host raises
``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and holds them
until it sees ``cfg_ack`` high. For a read, ``cfg_rdata`` is valid while
``cfg_ack`` is high. The host then lowers ``cfg_req``, and the block lowers
``cfg_ack``. The host starts the next access only after ``cfg_ack`` is low.
``cfg_rdata`` is 0 while ``cfg_ack`` is low. Registers are 32 bits wide and
``cfg_addr`` is the register number. Unused addresses read as 0 and ignore
writes, which are acknowledged normally. Reserved bits read as 0.

.. list-table:: Register map
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits and default
   * - 00
     - ``ID``
     - RO
     - 4D4D4531 (hex)
   * - 01
     - ``FRAME_SIZE``
     - RW
     - [7:0] ``width_m1`` = W - 1 (default 167), [15:8] ``height_m1`` = H - 1 (default 94)
   * - 02
     - ``QP_CTRL``
     - RW
     - [5:0] ``qp_base`` (28), [13:8] ``qp_min`` (10), [21:16] ``qp_max`` (51), [28:24] ``rc_shift`` (10)
   * - 03
     - ``RC_LAG``
     - RW
     - [3:0] ``rc_lag`` (4); values 0 and 1 act as 2
   * - 04
     - ``BUDGET_P``
     - RW
     - [31:0] bits for an ordinary frame (default 00060000 hex)
   * - 05
     - ``BUDGET_BG``
     - RW
     - [31:0] bits for a background-refresh frame (default 00200000 hex)
   * - 06
     - ``SKIP_MULT``
     - RW
     - [7:0] ``skip_mult`` (16), [31:16] ``bg_skip_threshold`` (0, ECO revision only)
   * - 08
     - ``COMMIT``
     - WO
     - Any write commits the settings; reads return 0
   * - 09
     - ``STATUS``
     - RO
     - [0] the core is in reset
   * - 0A
     - ``FRAME_COUNT``
     - RO
     - [15:0] frames completed since the core's reset (0)
   * - 0B
     - ``ZSAD_P``
     - RO
     - Zero-vector SAD sum of the last completed frame, previous frame (0)
   * - 0C
     - ``ZSAD_B``
     - RO
     - Zero-vector SAD sum of the last completed frame, background (0)

``bg_skip_threshold`` exists in the ECO revision only, where it is read, written
and committed like ``skip_mult``. In the base revision bits 31:16 of
``SKIP_MULT`` are reserved, so they read as 0 and writes to them are ignored.
At the reset value of 0 the ECO revision gives the results of the tiebreak
revision, so it differs from the base only through the equal-cost tie-break
(see Revisions in the specification).

Settings and commit
~~~~~~~~~~~~~~~~~~~

Registers 01 to 06 are the live settings. The core never reads them directly.
A write to ``COMMIT`` copies them into a snapshot and sends the snapshot to the
core's staging registers by a four-phase handshake across the clock domains.
The commit's ``cfg_ack`` is raised only when that handshake has completed, so
the core holds the committed values when the host sees the acknowledge. While
the core is in reset the commit stays unacknowledged, and it completes after
the core leaves reset. The core takes the staged settings when it admits the
first MB of a frame (the header with ``frame_start``). An MB keeps the settings
of its frame until its result has left, so a commit never changes a frame in
progress.

* Two commits before a frame start: the frame uses the second.
* A write to a live register after a commit's acknowledge changes only the
  live register, and reads return the new value. The core keeps the committed
  value until the next commit.
* Firmware must commit before the first MB header of the frame that is to use
  the settings. A commit that completes after the core has admitted that MB
  takes effect one frame later.

``FRAME_COUNT``, ``ZSAD_P`` and ``ZSAD_B`` are updated together, by a second
handshake from the core, after the last MB of a frame has been decided. If a
further frame completes while that handshake is busy, its figures replace the
waiting ones, so the registers always end on the newest frame unless a core
reset comes first.

Resets
------

Each reset input is asynchronous and is synchronized in its own domain, so it
needs its clock running. The domain enters reset within three cycles of the
input falling, and leaves it four cycles after the input rises (a two-stage
synchronizer and two further cycles). While a domain is in reset, none of its
ports accepts a transfer: ``pix_ready``, ``fetch_ready``, ``bits_ready`` and
``res_valid`` are low during a core reset, and ``cfg_ack`` and ``cfg_rdata``
are low during a register reset. In test mode (``test_mode`` high) the reset
inputs act on the registers directly, without the synchronizer.

``core_rst_n`` must stay low for at least two ``core_clk`` cycles, so that its
synchronizer samples it low. A core reset of any length keeps the settings and
statistics handshakes whole (Clocks, resets and crossings in the
specification). A commit that the core took just before a core reset is
acknowledged, and the core takes the same set again after the release.

Core reset alone (``core_rst_n`` low):

* Every MB in flight, every queued beat and count, every result not yet sent
  and the figures of any frame that the register side has not yet copied are
  lost. The statistics registers can therefore keep an older frame's figures
  until a frame completes after the reset. The windows, the MV row memory and
  the rate controller's sums are cleared (their contents are no longer used).
* After the release the core asks the register side for the last committed
  snapshot (the defaults if there has been no commit since the register side's
  own reset) and admits no MB before it has arrived. An MB of a
  background-refresh frame, which needs no fetch, waits too, so such a frame
  offered in the first cycle after the reset is coded with the committed
  settings.
* Until the register side has shown, by a further handshake, that it has seen
  the reset end with no transfer under way, the core refuses every transfer of
  settings, and a refused commit is sent again. The first set that the core
  takes is therefore sent after the reset, however closely resets follow each
  other. A commit written during the reset is sent first, and the first frame
  after the reset uses it.
* The pixel stream accepts and drops beats until a header with
  ``frame_start`` = 1, and the fetch stream until a beat with ``fetch_first``
  = 1. A stream leaves such a beat on its port, with ready low, until the other
  stream has reached one too, so a further core reset cannot lose it.
* If the two frame numbers are equal, both streams go on with that frame.
  Otherwise the stream whose frame is older, its number being 1 to 8 behind
  the other's modulo 16, drops that whole frame up to its next frame start, and
  the numbers are compared again. At a difference of exactly 8 the pixel
  stream drops. Both streams therefore restart on the same frame, whichever of
  them was ahead at the reset. When a core reset ends, the pixel source's next
  ordinary frame must be at most 7 numbers ahead of the fetch source's next
  frame and at most 8 behind it.
* A background-refresh frame has no fetch, so its frame start is not held and
  its MBs go on at once. The next ordinary frame start is compared as above.
* Until the streams have been matched, ``pix_ready`` and ``fetch_ready`` rise
  only for a beat already offered, at most every third cycle.
* The bit-count stream accepts and drops counts until the first MB result after
  the reset has left (its ``res_last`` beat accepted). From the cycle after
  that, it drops counts until one with ``bits_first`` = 1, which starts the new
  frame's accounting. Because the coder sends a count only after the MB's
  result, every count that arrives before that point belongs to an older frame.
  The coder must have sent its counts of the results that it received before
  the reset by the time it receives the first result after it.
* The result stream starts with the first MB of the restarted frame.
* The statistics registers keep their figures until the first frame after the
  reset completes, which reads ``FRAME_COUNT`` 1.

Register reset alone (``cfg_rst_n`` low):

* The live registers return to their defaults, and ``FRAME_COUNT``,
  ``ZSAD_P`` and ``ZSAD_B`` read 0 until the core's next figures arrive, which
  can be those of a copy that was under way at the reset. A commit in progress
  is abandoned without an acknowledge, but its transfer runs to its end, so
  the core takes the whole committed set, never a mixture with the defaults.
* The core keeps its staged settings and its traffic goes on unchanged.
* If the core asks for a snapshot during or after the reset, it gets the
  defaults.

Both resets together act as power-up: the core loads the defaults. After
power-up the pixel and fetch sources start on the same frame number, whatever
its value, and the coder's first count carries ``bits_first``.

Where requests meet
-------------------

* Live register write and commit: accesses are serial on the port, so the
  snapshot holds exactly the writes acknowledged before the commit.
* Commit and core frame start: the core copies the snapshot in one cycle.
  A frame admitted before that cycle uses the old settings, a frame admitted
  after it the new ones.
* Statistics copy and core reset: the core's held figures have no reset and
  change only while neither request nor acknowledge is high. A register side
  that copies them after a core reset has dropped the request copies the
  complete figures of the last frame, never zeros or a mixture.
* Statistics update and register read: the three statistics registers change
  together in one ``cfg_clk`` cycle. A read sees the old or the new set,
  never a part of each.
* Reference write and read: a stripe is written only into a slot that no MB
  still needs, and an MB's search of a window starts only when its four
  stripes are complete, so a bank is never read and written at one address in
  one cycle.
* MV row memory: MB n + 1's neighbours are read only after MB n's vector has
  been written, so in a frame one MB wide the MB below still sees its upper
  neighbour.
