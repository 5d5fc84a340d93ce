Design review
=============

The plan was reviewed before design work by engineers who had not written it
and who had only the requirements and the plan. Each finding below came with a
case that failed, and the plan was changed before the RTL was started. The last
column names the test or run that shows the fix. Where that test or run has not
been made yet, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a toggle request, two commits inside one frame toggle 0 to 1 to 0
       before the core's frame start and the core sees no change. A commit
       during a core reset is accepted and can be lost. A register reset
       after an odd number of commits makes the core load defaults. A write
       in the copy's window gives a mixed word (0000FFFF to 00010000 read as
       0001FFFF).
     - high
     - Snapshot on commit, four-phase level handshake, commit acknowledged
       only when the handshake completes, never while the core is in reset.
       The core asks for the snapshot again after its own reset. Staged
       settings apply from the first MB of the next frame.
     - Bench run ``commit`` (two commits before one frame, commit during a
       core reset, each reset alone after one and two commits, write right
       after a commit).
   * - R2
     - Power-up with ``core_rst_n`` low for 20 cycles. The queue pointers'
       clock gate opens only on an accepted beat, which cannot happen in
       reset, so the pointers and ``pix_ready`` stay unknown.
     - high
     - ``clock_gate`` ORs its domain's synchronized reset into the enable, and
       reset is held for the synchronizer depth plus two cycles.
     - Bench runs ``core_reset`` and ``cfg_reset`` (register defaults after a
       register reset), and the four-state simulation of the control outputs
       after each reset (``make xcheck``).
   * - R3
     - With MB n + 1 starting right after MB n's last pass, MB n + 1's first
       candidate reaches the cost stage before the median predictor is ready.
       The same overlap overwrites the background bests that MB n's mode
       decision reads, applies new settings to the old frame's last MB, and
       loses a result when ``res_ready`` is low for 2,000 cycles.
     - high
     - Background vectors are costed against a zero predictor. QP, lambda,
       predictor, settings and background bests travel with each MB. A new
       MB starts only when mode decision has room for its result.
     - Every bench run compares each MB's costs and decision with the
       model, with nonzero neighbours. Bench run ``stalls`` holds
       ``res_ready`` low for several MB times. The ``workload`` run reports
       ``mb_cycles``.
   * - R4
     - A core reset while the ISP holds row 9 of MB 57: after reset the core
       reads row 9 as a header, fetch resumes mid-stripe, and old bit counts
       are charged to new MBs.
     - medium
     - Framing bits ``pix_first``, ``fetch_first``, ``res_last`` and
       ``bits_last``. After a core reset the block drops beats until the next
       frame boundary.
     - Bench run ``core_reset``, which resets the core in mid-traffic on every
       stream and checks the next frame.
   * - R5
     - 168 MBs per row. During the row's last MB the only free P slots are
       its prefetch slots, but stripe 0 of the new row would map to an
       address that still holds live data. A fixed fetch order then either
       overwrites it or stalls.
     - medium
     - The word index keeps counting across MB rows, so the new row's first
       stripe takes exactly the freed slots. B stripes of a new row come ahead
       of its P stripes.
     - The model's bank-map check over every width from 1 to 256 MBs, and
       bench run ``widths`` at five values of (W + 3) mod 5.
   * - R6
     - Reading five words every cycle reads the prefetch stripe in the cycle
       that the loader writes it (MB 10, bank 5, address 2, row 20).
     - medium
     - Each bank's read enable comes from the words that the pass needs.
     - The register-file model stops the simulation on a read and a write of
       one address in one cycle, in every bench run.
   * - R7
     - Eight banks take 66.9 um. With output registers, write-mask ties and
       about 1,560 hold cells in each of four channels, the band needs 123 of
       125 um, leaving no room for the loader, the west port registers, the
       tracker and mode decision.
     - high
     - Queue macros and loader north and south of the band's west end, MV
       macro, tracker and mode decision at its east end, channels sized from
       their contents, rotation in the strip between the bank rows, and macro
       clocks on an early branch so that hold is met mostly by skew.
     - The floorplan run with its area table and picture, and the CI
       floorplan check. The hold-cell count after the clock tree is not
       measured yet.
   * - R8
     - Over a macro only M6 runs horizontally, about 558 tracks over 56 um,
       but about 830 nets would cross west of centre (149%).
     - high
     - P or B is selected inside each channel, so 512 bits leave the
       channels, and the bus runs in a 10 um strip between the rows where M2
       to M6 are free.
     - Global route of the first placement, with its congestion map in the
       run record.
   * - R9
     - With ten separate best records the tie-break change needs about 436
       cells, against a reserve of about 100 gates and a cap of 300.
     - high
     - Five loops shared by both references, comparison by subtraction so
       that equality is a zero test, and room for 300 cells beside the loops.
     - The ECO run's added, resized and moved cells against 300 and 500.
       Run c2-tiebreak: 260 added (202 patch cells, 56 flops, two hold
       buffers), 0 resized, 0 moved, and SIGNOFF PASS. Run rel-tiebreak, the
       same step in a whole ``make signoff``: 260 added, 0 resized, 0 moved,
       SIGNOFF PASS with setup +4.5 ps at SS. Run rel11-tiebreak (release
       1.1): 264 added (202 patch cells, 56 flops, six hold buffers), 0
       resized, 0 moved, SIGNOFF PASS with setup +27.0 ps at SS. The
       distance compare's borrow joins each loop's carry chain at bit 8, so
       only the eight low cost bits need an equality test.
   * - R10
     - Every pass starts at a multiple of 8 pixels at 16 columns, so the
       248-bit byte shifter (about 800 cells) and the fifth word would serve
       no function.
     - medium
     - At 16 columns the row is four aligned words rotated by bank index. The
       byte stage is generated only for column counts that need it.
     - The synthesis cell report by unit at 16 columns, and every bench run
       at 16 columns.
   * - R11
     - Frame N has three MBs left and the fourth queue slot already holds
       frame N + 1's first header, while the fetch stream is still in N. A
       core reset then makes the pixel side wait for N + 2 and the fetch side
       restart at N + 1, so every later frame is searched against the
       references of the frame before.
     - high
     - A 4-bit frame number in the header and on ``fetch_frame``. After a
       core reset each stream stops at its first frame start, and the older
       one drops whole frames until the numbers match.
     - Bench run ``restart`` (steps ``pixel_ahead``, ``fetch_ahead`` and
       ``eight_apart``), and a checker in every run that no beat past a
       waiting frame start is accepted.
   * - R12
     - A left MB coded as background with (3, 1) whose previous 16x16 best is
       (-10, 4): the block predicts from (-10, 4), while the coder and
       decoder, which see only coded vectors, derive another predictor. The
       same gap exists for 8x8 partitions, intra MBs and picture edges.
     - high
     - The neighbour vectors are defined per block from what the result
       stream carries (partition 1 of the left MB, partition 2 of the MBs
       above, the predicted vector for skip, zero for background and intra).
     - Every bench run compares each MB's predicted vector with the model.
       The case generator asserts that its cases hold MBs whose prediction
       differs between the old and the new rule.
   * - R13
     - A background-refresh frame offered in the first cycle after a core
       reset needs no fetch or search, so its first MB could take its QP
       before the committed settings have crossed back from the register
       side, and the whole frame would be coded with the defaults.
     - medium
     - No MB, a refresh MB included, is admitted before the committed
       snapshot has arrived again after a core reset. The design already
       did this for a commit made before the reset. A commit written during
       the reset lost the race to the core's request for the old snapshot,
       so the register side now serves that request only after the core has
       left reset.
     - Bench run ``restart`` (step ``refresh_restart``) offers a refresh
       frame from inside a core reset, with a commit written during the
       reset.
   * - R14
     - A core reset in the middle of frame 7 drops its last MBs, so the coder
       never sends the ``bits_last`` count that the block waits for, and a
       coder that sends no count for a skipped MB leaves an all-skip frame
       without one. The counts of the next frame are then charged to the
       wrong frame.
     - high
     - ``bits_first`` marks a frame's first count in place of its last, every
       MB result gets one count, skipped MBs included, and after a core reset
       counts are dropped until the first new result has left and a
       ``bits_first`` count follows.
     - Bench run ``restart`` (step ``count_restart``), with old counts, one
       of them marked ``bits_first``, arriving after the reset and an
       all-skip frame after it. Every run starts without a closing count.
   * - R15
     - A core reset within the two or three ``cfg_clk`` cycles in which the
       register side copies the statistics could clear the figures under the
       copy. In the other direction a register reset cleared the settings
       snapshot while the core could be copying it, giving a mixture of
       committed and default values.
     - medium
     - The data registers of both crossings have no reset and load only while
       request and acknowledge are both low. After a register reset the next
       transfer loads the defaults into the snapshot first. The statistics
       side already worked this way.
     - Bench run ``restart`` (step ``stats_copy``, 16 resets across the copy
       window) and the settings race at the end of run ``commit``. Neither
       can show a mixture in a zero-delay simulation at the design's clock
       ratio, so ``make crossing-check`` runs ``cfg_regs`` with a 1.5 ns
       register clock, where a register reset meets the core's copy; it
       fails on the previous design.

The first MB of a frame after an idle stream has no prefetched stripes and takes
about 1,930 cycles. This is not a fault, because the throughput target applies
to continuous traffic, in which a frame start costs the same as a row start.
The ``workload`` run crosses row and frame boundaries so that its
``mb_cycles`` includes them.
