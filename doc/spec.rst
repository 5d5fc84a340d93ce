Moonrise-ME specification
=========================

Moonrise-ME is the motion search and mode decision block of the Smart P-frame
encoder. For every 16x16 luma macroblock (MB) of a P-frame it searches two
references, the previous frame (P) and a background I-frame (B), finds the
best vector for the whole MB and for each of its four 8x8 partitions, adds a
lambda-weighted vector cost, and decides between previous, background, skip
and intra. A rate controller gives each MB its QP and lambda. The block is
one flat level, ``moonrise_me``, in ASAP7 at 1.0 GHz.

The ports, beat formats and registers are in the interface document
(``doc/interface.rst``). This document gives the function that the results
follow, the structure that produces them, and the physical plan.

Search
------

Each MB of an ordinary frame is searched in two parts, background first.

.. list-table::
   :header-rows: 1

   * - Search
     - vx
     - vy
     - Candidates
     - Predictor for the vector cost
   * - background
     - -8 to +7
     - -4 to +3
     - 128
     - (0, 0)
   * - previous
     - -24 to +23
     - -16 to +15
     - 1,536
     - median predictor

For a candidate vector (vx, vy) the SAD of the 16x16 MB is the sum over
x, y = 0 to 15 of \|cur(x, y) - ref(x + vx, y + vy)\|, where cur is the
current MB and ref is the reference window placed so that ref(0, 0) is the
MB's top left pixel. The SAD of 8x8 partition k (0 top left, 1 top right,
2 bottom left, 3 bottom right) is the same sum over that quarter. The 16x16
SAD is the sum of the four partition SADs.

Candidates are taken in passes. A pass holds one vy and 16 horizontally
adjacent vx values, and the candidates of a pass are ordered by vx. The
background search has 8 passes (vy = -4 to +3, vx = -8 + c). The previous
search has 96 passes, ordered by vy from -16 to +15 and, for each vy, by the
group g = 0, 1, 2, with vx = -24 + 16 g + c. Here c = 0 to 15 is the SAD
column. This order is the candidate order.

Vector cost
~~~~~~~~~~~

The vector cost of a candidate v against predictor p is lambda x bits(v - p).
For a component d, the code number is k = 2d - 1 for d > 0 and k = -2d
otherwise, and its length is 2 floor(log2(k + 1)) + 1 bits. bits(v - p) is the
sum of the lengths of the two components. For example, d = 0 gives 1 bit,
d = 1 gives 3 and d = -2 gives 5.

A candidate's cost for the 16x16 MB and for each 8x8 partition is that SAD plus
the same vector cost, saturated to 18 bits (3FFFF hex).

Lambda comes from a table indexed by QP,
floor(sqrt(0.85 x 2^((QP - 12) / 3)) + 0.5), at least 1:

.. list-table::
   :header-rows: 1

   * - QP
     - lambda
   * - 0 to 16
     - 1
   * - 17 to 20
     - 2
   * - 21 to 23
     - 3
   * - 24, 25
     - 4
   * - 26, 27
     - 5
   * - 28
     - 6
   * - 29, 30
     - 7
   * - 31 to 51
     - 8, 9, 10, 12, 13, 15, 17, 19, 21, 23, 26, 30, 33, 37, 42, 47, 53, 59, 66, 74, 83

Best candidates
~~~~~~~~~~~~~~~

For each search the block keeps the lowest cost, its vector and its SAD, for
the 16x16 MB and for each of the four partitions. A candidate replaces the best
only if its cost is strictly lower, so on equal cost the earliest candidate in
candidate order wins. The ECO revision first breaks such ties by the distance to
the predictor (see Revisions).

During the previous search the block also keeps the 16x16 SAD of the
candidate equal to the predicted vector (the skip SAD). It keeps the 16x16 SAD
at (0, 0) of each search for the scene statistics.

Predicted vector
~~~~~~~~~~~~~~~~

The predicted vector of an MB is the component-wise median of the vectors
that its left (A), upper (B) and upper-right (C) neighbours leave in the same
frame, median(a, b, c) = max(min(a, b), min(max(a, b), c)). Only what the
result stream carries is used, so that the entropy coder and the decoder derive
the same predictor:

* A is the vector of the left MB's top-right 8x8 block (partition 1), and B and
  C are the vectors of the bottom-left 8x8 block (partition 2) of the MB above
  and of the MB above and to the right.
* For mode previous with ``part8x8`` = 0 every block carries the 16x16 best
  vector. With ``part8x8`` = 1 each block carries its own partition best.
* For skip every block carries the MB's predicted vector.
* For background and intra, and for every MB of a background-refresh frame, the
  vector is (0, 0), because it does not point into the previous frame.
* A neighbour outside the frame counts as (0, 0).

For example, a left MB coded as previous with ``part8x8`` = 1 and partition
vectors (-10, 4), (3, 1), (-9, 4), (2, 1) gives A = (3, 1), whatever its 16x16
best was. The left neighbour's block is kept in a register and the row above's
in the MV row memory. The predicted vector always lies inside the previous
search range, so the skip SAD always exists.

Mode decision
-------------

For a reference, the 8x8 cost is the sum of the four partition bests,
saturated to 18 bits. The reference cost is the 8x8 cost if it is strictly
lower than the 16x16 best cost (``part8x8`` = 1), else the 16x16 best cost.

#. An MB of a background-refresh frame is intra, with no search.
#. Skip is chosen when the skip SAD is strictly below ``skip_mult`` x lambda.
#. Otherwise the lowest of the previous cost, the background cost and the
   intra cost wins. On equal cost previous wins over background, and
   background over intra.

The ECO revision adds background skip between the second and the third step
(see Revisions).

Revisions
---------

The block described so far is the base revision. Two changes are made to it
later on the routed design, in two steps, and the ECO revision has both:

.. list-table::
   :header-rows: 1

   * - Revision
     - Equal-cost tie-break
     - Background skip
   * - base
     - no
     - no
   * - tiebreak
     - yes
     - no
   * - ECO
     - yes
     - yes

The background-skip threshold resets to 0, which turns background skip off, so
at that value the ECO revision gives exactly the results of the tiebreak
revision. The tie-break changes which of several candidates of equal cost a best
keeps, never the best cost. For a given predicted vector an MB therefore keeps
its mode, ``part8x8`` and costs, while its MB vector, ``sad`` and partition
vectors can change. Through the predicted vector, any result of a later MB of
the frame can then change too.

Equal-cost tie-break
~~~~~~~~~~~~~~~~~~~~

The distance of a candidate (vx, vy) is the L1 distance to the predictor
(px, py) that the same search costs it against, \|vx - px\| + \|vy - py\|. The
predictor is (0, 0) in the background search and the MB's predicted vector in
the previous search. The 16x16 best and the four partition bests of a search use
the same predictor, so a candidate has one distance for all five. Because the
predicted vector lies inside the previous search range, the distance is at most
47 + 31 = 78 in the previous search and 8 + 4 = 12 in the background search. It
is a 7-bit number.

Each best keeps its candidate's distance beside its cost, vector and SAD. A
candidate replaces a best when its cost is strictly lower, or when the costs are
equal and its distance is strictly smaller. When cost and distance are both
equal the best is kept, so the earlier candidate in candidate order wins, as in
the base. The first candidate of a search always loads the bests. The distance
depends only on the candidate's vector and the search's predictor, so it is
known together with the cost, and the tracker still takes one candidate a cycle
and updates each best in a single cycle.

In the examples below every other candidate costs more, and candidates are
listed in candidate order.

.. list-table:: Tie-break examples
   :header-rows: 1

   * - Example
     - Search and best
     - Predictor, lambda
     - Candidate
     - SAD
     - Bits
     - Cost
     - Distance
   * - A
     - previous, 16x16
     - (2, -1), 4
     - (2, -6)
     - 500
     - 8
     - 532
     - 5
   * - 
     - 
     - 
     - (-3, -1)
     - 500
     - 8
     - 532
     - 5
   * - 
     - 
     - 
     - (6, -1)
     - 500
     - 8
     - 532
     - 4
   * - B
     - previous, partition 2
     - (2, -1), 4
     - (2, -4)
     - 120
     - 6
     - 144
     - 3
   * - 
     - 
     - 
     - (2, 1)
     - 120
     - 6
     - 144
     - 2
   * - C
     - background, 16x16
     - (0, 0), 4
     - (-6, 0)
     - 300
     - 8
     - 332
     - 6
   * - 
     - 
     - 
     - (5, 0)
     - 300
     - 8
     - 332
     - 5
   * - D
     - background, partition 1
     - (0, 0), 2
     - (7, -1)
     - 40
     - 10
     - 60
     - 8
   * - 
     - 
     - 
     - (-4, 1)
     - 40
     - 10
     - 60
     - 5

.. list-table:: Candidates kept
   :header-rows: 1

   * - Example
     - Base
     - Tie-break
   * - A
     - (2, -6)
     - (6, -1)
   * - A without (6, -1)
     - (2, -6)
     - (2, -6)
   * - B
     - (2, -4)
     - (2, 1)
   * - C
     - (-6, 0)
     - (5, 0)
   * - C with (2, -3) at SAD 292
     - (2, -3)
     - (2, -3)
   * - D
     - (7, -1)
     - (-4, 1)

In A the differences (0, -5), (-5, 0) and (4, 0) all take 8 bits. The base keeps
(2, -6) because its pass (vy = -6) comes first, and the tie-break keeps (6, -1),
the nearest. Without (6, -1) the other two are both at distance 5, so the
earlier one stays, as in the base. In the second variant of C, (2, -3) takes
10 bits, so its cost is also 292 + 40 = 332. It ties with (5, 0) in distance as
well and is kept because its pass (vy = -3) comes before that of (5, 0).

Background skip
~~~~~~~~~~~~~~~

Background skip codes an MB from the background at (0, 0) with no residual. It
is chosen by the background zero-vector SAD, the 16x16 SAD of the background
search at (0, 0), which the block already keeps for the scene statistics. The MB
is a background skip when that SAD is strictly below ``bg_skip_threshold``, a
16-bit field of register ``SKIP_MULT``. A threshold of 0 never chooses it, and
any threshold above 65,280, the largest 16x16 SAD, chooses it for every MB of an
ordinary frame that is not a skip.

In the ECO revision mode decision reads:

#. An MB of a background-refresh frame is intra, with no search.
#. Skip is chosen when the skip SAD is strictly below ``skip_mult`` x lambda.
#. Otherwise background skip is chosen when the background zero-vector SAD is
   strictly below ``bg_skip_threshold``.
#. Otherwise the lowest of the previous cost, the background cost and the
   intra cost wins, as in the base.

An MB that the base codes as skip is therefore still a skip, and background skip
wins over the three costs whatever their values. For example, with
``skip_mult`` = 16, lambda 6 and a threshold of 100, an MB with a skip SAD of 300
and a background zero-vector SAD of 99 is a background skip, even if its intra
cost is 0. At a background zero-vector SAD of 100 the costs decide, and an MB
with a skip SAD of 95 is a skip whatever its background SAD.

A background skip goes out as mode background with ``bg_skip`` set (bit 52 of
result beat 0):

.. list-table::
   :header-rows: 1

   * - Field
     - Background skip
   * - ``mode``, ``bg_skip``
     - 1 (background), 1
   * - ``part8x8``
     - 0
   * - ``cost`` and ``sad``
     - background zero-vector SAD
   * - ``vx``, ``vy`` and the four partition vectors
     - (0, 0)
   * - ``pred_x``, ``pred_y``
     - predicted vector
   * - ``cost_prev``, ``cost_bg``, ``cost_intra``
     - the three costs, as for any MB

Like a background MB, it leaves (0, 0) in all four blocks for its neighbours'
predicted vectors, and the scene statistics do not change. A consumer that does
not know ``bg_skip`` sees a background MB with vector (0, 0) and one 16x16
partition, which it can still code correctly, with a residual.

The threshold is a setting like the others. It is staged by a commit and taken
when the core admits the first MB of the next frame. We put it in the free upper
half of ``SKIP_MULT``, beside the other skip setting, so that no new register
address is decoded. In the base revision bits 31:16 of ``SKIP_MULT`` are
reserved, so they read as 0 and ignore writes, and bit 52 of beat 0 is 0.

Rate control
------------

Each MB's QP is fixed when the MB is admitted to the search. For MB n of a
frame (0 in the frame's first MB, counting in raster order) with
L = max(``rc_lag``, 2):

* For n < L the deviation is 0.
* For n >= L the MB waits until count n - L of its own frame has arrived. The
  counts of a frame are those from the one marked ``bits_first`` up to the
  next one so marked, and count k of a frame belongs to its MB k. The
  deviation is S - E, where S is the sum of the frame's first n - L + 1 counts,
  each clamped to 2^24 - 1, and E is (n - L + 1) x T.
* T = min(floor(budget / (W x H)), 2^24 - 1), with the budget ``BUDGET_BG``
  for a background-refresh frame and ``BUDGET_P`` otherwise.
* dq is the deviation shifted right arithmetically by ``rc_shift`` and clamped
  to -63 to +63.
* QP = min(min(max(``qp_base`` + dq, ``qp_min``), ``qp_max``), 51).

Because counts arrive late, the QP reacts to what the coder spent L MBs
earlier. Counts wait in a queue of 16 as they arrive and are added to S no
faster than the rule needs them, so S never includes a count that the MB should
not see. Since L is at most 15, every count that the coder sends after its MB's
result finds room.

Scene statistics
----------------

For each frame the block sums the 16x16 SAD at (0, 0) in the previous frame
and in the background over all MBs, each sum saturated at 2^32 - 1, and counts
completed frames. A background-refresh frame gives sums of 0. Firmware reads the
figures of the last completed frame in ``ZSAD_P``, ``ZSAD_B`` and
``FRAME_COUNT``. A falling ``ZSAD_B`` tells firmware that the scene has settled
back to the background.

Reference windows
-----------------

Each reference window is 48 rows by 80 pixels: rows from 16 above the MB to
31 below its top, and columns from 24 left of the MB to 55 right of its left
edge. The first 64 columns are searched. The last 16 are the stripe that is
prefetched for the next MB, since the window advances by one stripe per MB.

Stripes are numbered globally. The stripe counter of a window counts every
stripe that the window receives and keeps counting across MB rows and frames.
An MB owns a first stripe index t0 and searches stripes t0 to t0 + 3. The first
MB after a core reset has t0 = 0, the next MB has t0 + 1, and the MB after the
last MB of a row (or of a frame) has t0 + 4. MBs of a background-refresh frame
own no stripes. With this numbering, the stripe order of the interface puts
every stripe of a window at its global index in sequence, whatever the frame
width.

A window's 80 pixels are 10 words of 8 pixels. Word w = 2 t + h holds half h of
stripe t. Word w of window row r is stored in

* bank (w + r) mod 8,
* address 6 x ((w - bank) mod 10) + floor(r / 8).

The map uses 60 of the 64 words of a bank, never moves a resident word when the
window advances, and puts any five consecutive words of a row in five banks.
Because 40 is a multiple of 8 and 10, the hardware keeps w modulo 40 (t modulo
20). For example, word 25 of row 20 is in bank 5 at address 6 x 0 + 2 = 2.

Slots and flow control
~~~~~~~~~~~~~~~~~~~~~~

Stripe t and stripe t - 5 share one slot. For each window the block keeps L,
the t0 of the earliest MB that has not finished its search of that window (an
MB not yet admitted counts with its t0). The loader writes stripe t only when
t <= L + 4, and holds ``fetch_ready`` low otherwise. A search of a window starts
only when its stripes t0 to t0 + 3 are complete. A write therefore never meets a
read of the same slot.

At the start of an MB row every window needs three new stripes beyond the one
prefetched by the row's last MB. The background window is idle during the
previous search of that MB, so the B stripes come first in the fetch order and
load then. The P stripes load during the new MB's background search (144 beats
against 128 cycles).

Current MB queue
~~~~~~~~~~~~~~~~

Two 64 x 64 register files hold four MBs, the left and right 8 pixels of each
row, at address 16 x slot + row. The header fields are kept in registers beside
them. A slot is freed when its MB's last pass has read its rows.

Sequencing
----------

An MB is admitted to the search when all of these hold:

* its header and 16 rows are in the queue (for an MB of a background-refresh
  frame, its header alone),
* the core holds staged settings, which after a core reset means that the
  committed snapshot has arrived again (an MB of a background-refresh frame
  waits for it too), and for a first MB the frame's settings are taken then,
* mode decision has room for its result (two MB results are buffered),
* rate control can give its QP.

The background search then waits for its four B stripes, and the previous search
for its four P stripes and for the predicted vector. The next MB is admitted in
the cycle after the previous search's last pass, so two MBs overlap in the
pipeline. QP, lambda, the predicted vector, the intra cost, the frame's settings
and the background bests travel with each MB. An MB of a background-refresh
frame goes from admission straight to mode decision.

At 16 columns a search takes 16 x (8 + 96) = 1,664 cycles. The budget of 1,920
cycles per MB leaves 256 cycles for the row-start refill (about 20 to 40
cycles), the pipeline tail of the predictor (about 30 cycles, which overlaps the
next background search) and short stalls of the result stream.

Pipeline
--------

A reference read reaches the SAD column inputs in four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reference row
     - Current row
   * - 0
     - bank addresses and read enables registered
     - queue address registered
   * - 1
     - bank outputs registered in the macro channels, P or B selected
     - queue outputs registered
   * - 2
     - four words rotated by bank index into the 31-pixel row
     - aligned
   * - 3
     - broadcast registers, one copy for each half of the array
     - broadcast registers
   * - 4
     - column input registers
     - column input registers

A SAD column then takes absolute differences (one stage), adds each half of the
row in an 8-input tree (two stages) and accumulates the four partition sums
(one stage). The best tracker takes one candidate a cycle from the 16 columns,
computes the costs in a registered stage, and compares and updates the best
registers in one cycle. The compare is a subtraction, so that an equality test
is a zero test on the difference.

Clocks, resets and crossings
----------------------------

``core_clk`` (1.0 GHz) and ``cfg_clk`` (100 MHz) are asynchronous. Each reset
is synchronized in its own domain by ``reset_sync`` and applied synchronously,
because ASAP7 scan flip-flops have no asynchronous reset. Every clock gate ORs
its domain's synchronized reset into its enable, so that reset reaches the
registers behind it, and the reset is held for the synchronizer depth plus two
cycles.

Five crossings join the domains, each through ``sync_2ff`` on a level
signal:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Data held stable
   * - settings request and acknowledge
     - cfg to core, core to cfg
     - snapshot, from request to acknowledge
   * - settings refusal after a core reset
     - core to cfg
     - none
   * - fence request and acknowledge after a core reset
     - core to cfg, cfg to core
     - none
   * - snapshot request after a core reset
     - core to cfg
     - none
   * - statistics request and acknowledge
     - core to cfg, cfg to core
     - frame count and the two sums

The data registers of the settings and statistics crossings have no reset.
Each is loaded only while its request and acknowledge are both low, so that a
late copy by the other domain after a reset of either side still takes one
complete set. After a register reset alone the snapshot keeps its contents, and
the next transfer loads it with the defaults first if there has been no commit
since.

After a core reset the core answers every settings transfer with a refusal
until the fence handshake completes. The register side acknowledges the fence
only while no transfer is under way and the core's snapshot request reads low,
so no transfer that served a request from before the reset can still reach the
core. The core then raises the snapshot request and takes the next transfer,
which is either a commit or the snapshot sent for that request. A refused
commit is sent again, and the host sees a commit's acknowledge only once the
core has taken it. No decision depends on two synchronized levels changing in
the same cycle. A settings transfer runs to its end through a register reset,
and the handshake is cleared only while both domains are in reset.

Each crossing's data path has a maximum delay of one core period and no hold
check.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone ends that domain's side of a handshake at once,
while the other side can still be answering it. In the first cycle after the
release the resetting side's synchronizers also still read low, their reset
value, whatever the other side holds. The settings handshake is built so that
neither matters, but whether a statistics copy survives depends on the periods
T_cfg and T_core and on the length R of the reset in cycles of its own clock. The shortest reset that
``reset_sync`` gives is R = 3 (an input pulse caught by one edge, then the two
hold stages). In a zero-delay simulation the four cases hold as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Crossing
     - Past the bound
     - Holds while
   * - Register
     - Settings
     - Nothing. A transfer runs to its end through a register reset and its
       answers keep crossing, so a commit held on the port through the reset
       starts only after the core has answered the old transfer.
     - Any ratio
   * - Register
     - Statistics
     - A reset in the register cycle after the copy leaves the acknowledge up
       for that cycle only. With no core edge in it the core keeps its
       request, which the register side takes for a new one after the reset,
       and the figures are copied twice.
     - T_cfg >= T_core, so T_cfg >= 1 ns
   * - Core
     - Settings
     - Nothing. The core refuses every transfer until the fence handshake
       has completed, so the first set it takes is the newest commit or the
       snapshot sent for its new request.
     - Any ratio
   * - Core
     - Statistics
     - The register side can still copy a request that the reset removed and
       acknowledge it up to 2 T_cfg after the first reset edge, and the core
       sees that 3 core cycles later. A copy that the core starts before then
       takes the old acknowledge for its own and is lost or copied twice.
     - (n + R - 2) T_core >= 2 T_cfg, for a frame's update n core cycles
       after the release

The core starts a copy in the cycle after a frame's update. After a core
reset it admits no MB before the fence handshake has completed, and the fence
acknowledge must first fall and then rise again, which takes at least two
round trips through the synchronizers. The first update after a release
therefore comes no earlier than 77 core cycles at T_cfg = 10 ns, 62 at 7.5 ns
and 17 at 1 ns, for ``core_rst_n`` low from 1 to 7 cycles (``block_tb`` with a
commit started at every cycle). That is always more than 2 T_cfg, so the last
case holds at any ratio and reset length in the block, and only the register
reset's statistics case bounds the clocks, at T_cfg >= T_core. The crossing
check holds ``cfg_regs`` alone to an update 14 core cycles after the release,
earlier than the block gives, to show the bound of the handshake itself. A
metastable first stage can add one cycle of the receiving clock to a crossing,
which moves the lower bound to 2 ns, a fifth of the design's period.

Size
----

The plan estimated 51,000 placed cells. The first synthesis at 16 columns gives
60,088 cells (9,232 um2), and placement 61,138, so the planned size is
corrected to about 61,000 cells, 20% above the estimate. The SAD array is two
thirds of it, 39,672 cells, because each of the 16 columns registers its own
copy of the 16 reference and 16 current pixels (256 flops) ahead of its four
pipeline stages, which gives 577 flops and 2,455 cells a column. Mode
decision (4,237 cells, with a result buffer of two MBs and the statistics) and
rate control (3,079 cells, with 40-bit sums and a serial divider) are the
next largest. The size ceiling in the limits, 102,000 cells, still holds.

.. list-table:: Cells after synthesis by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - SAD array (16 columns)
     - 39,672
     - 9,255
   * - mode decision
     - 4,237
     - 881
   * - reference reader
     - 4,128
     - 1,232
   * - rate control
     - 3,079
     - 499
   * - best tracker
     - 2,607
     - 631
   * - register block
     - 1,734
     - 695
   * - MB queue
     - 1,640
     - 634
   * - window loader
     - 1,561
     - 316
   * - search control
     - 883
     - 128
   * - MV predictor
     - 502
     - 60

Floorplan
---------

The data path runs west to east. Pixel and fetch pins are on the west edge,
result and bit-feedback pins on the east edge, the register port on the north
edge, and the clock, reset and test pins on the south edge.

The outline follows from the synthesized area. With 9,232 um2 of standard cells
and 4,565 um2 of macros (18 register files of 8.36 x 28 um and one 8.36 x 42 um
SRAM), a starting utilization of 48% needs 28,742 um2. A core 1.5 times as tall
as it is wide is then 138.4 um wide. Rounded to whole sites and rows, the core
fixed at RTL freeze is 138.672 x 207.900 um (48.1% starting utilization). The
ratio of 1.5 to 1 is the core's (1.499). The die adds a 2.16 um margin on every
side and is 142.992 x 212.220 um, so its own ratio is 1.484 to 1.

The 16 window banks form a band across the middle, window P in the upper row
and window B in the lower row. Every bank has its pins on its left edge, so
neighbouring banks are mirrored in pairs, and their pin edges face four shared
vertical channels in each row. A channel holds the P or B select and the output
registers of its two banks (64 registers at about 0.45 um2 each), and hold
buffers on the banks' 156 inputs (five BUFx2 of 0.073 um2 each). At 60% fill
over the 28 um bank height that is 5.1 um, and with a 1 um halo on each side a
channel is 7.13 um wide. A pair of banks with its channel is 23.85 um, and the
band of eight banks is 97.07 um wide, because macros are snapped onto routing
tracks 0.56 um apart. The strip between the two rows is 10.26 um tall. It
carries the read bus on M2 to M6 and holds the word rotation and the broadcast
registers (872 registers need 8.8 um). Over the macros M1 to M4 are blocked,
so no bus is planned across a bank.

The two queue macros stand north and south of the band's west end, beside the
pixel and fetch pins, with the loader between them. The register block sits in
the north-east corner, between the northern SAD region and the east edge, and
the register port's pins and ``cfg_clk`` are placed on the north edge right
above it. The MV row macro, the tracker, mode decision and rate control sit at
the east end, 22.3 um wide east of the MV macro. The tracker region is filled
to about 50%, which leaves room for the 300 cells of a later change beside the
best-update loops. SAD columns 0 to 7 fill the north half and columns 8 to 15
the south half, each half fed by its own copy of the broadcast registers. The
placer is guided into these halves by a region for each during global
placement.

Clock tree
----------

The ``core_clk`` tree is built from BUFx12 with its wires on M5 and above. The
19 SRAM clock pins are taken off the tree before it is built and hung on
buffers of their own, each fed from a branch some levels above the nearest
flop's leaf, so that the SRAMs see the clock about 30 to 70 ps ahead of the
flops. That skew covers most of the 50 ps of hold that the SRAM inputs need.
The scan chains are stitched after the tree, leaf by leaf, so that a shift
path almost always joins two flops of one leaf and needs no hold buffer.

We hold the tree to a mean insertion delay of at most 450 ps at the slow
corner and a spread of the flop arrivals of at most 150 ps. The spread comes
mostly from the clock gates, whose branches the tree builder balances only
coarsely against the free ones.

Repair after routing
--------------------

The flow repairs hold after the tree and at global route against its own wire
estimate, with a 10 ps margin. Extraction of the routed layout can take all of
that margin (10.35 ps on run r8), so the last hold repair runs on the routed
database, on sign-off's own parasitics. The repair stage reads the SS and FF
SPEF that sign-off extracts from the routed run, inserts hold buffers up to a
margin M at both corners without giving up setup slack, places only the new
cells, and routes the design again from its guides. The ECO revisions use the
same stage for their edits.

The margin M is what the next route can take away. That route changes the
wires of nets that the repair did not touch, so every hold path can move by
the change in its wire delay, which we call d. Both the base and each ECO step
end with such a route, so hold after a step is at least M - d, and M must
exceed d. On run c2 the repair left every
endpoint at 10.0 ps or more at both corners on its own reading, and sign-off
found 8.4 ps at FF after the route, so the route took 1.6 ps there. We keep
M = 10 ps for the base, about six times what c2 lost. It costs few cells: 67
buffers on c2 and 86 on r11. At 15 ps r11 needed 841 buffers, and its global
route overflowed.

An ECO step repairs hold to M = 5 ps instead. The base's route leaves its own
paths between 8 and 10 ps, and at 10 ps the first tie-break trial spent 38 of
its 300 cells on buffering them again, one of them on a path of the edit.
Five picoseconds is still three times the base's d.

An edit's own paths need more, because the stage times the edit's new and
changed nets from placement estimates until the route. Such an estimate is
off by up to 40% of a net's wire capacitance either way: on the background
skip's routed database, one in ten nets of two to twelve pins had less than
0.62 of the estimated wire capacitance in sign-off's extraction. On trial
t5-eco the path from ``res_ready`` through three of the edit's cells to
``u_mode/res_data[52]`` read +8.0 ps of hold at FF on the estimate and -2.2
ps on the extraction, so hold repair to 5 ps left it 2.5 ps short at
sign-off. A flop whose hold paths below 13 ps pass through an edited net is
therefore repaired to 13 ps, 8 ps above the step's margin, which covers that
10.2 ps error with 2.8 ps to spare. The stage gives each such flop's clock pin
a hold uncertainty of 16 ps in place of the constraints' 8 ps during the hold
repair only, and checks on one flop that its slack moved by exactly 8 ps.
In run rel11 this concerned 6 flops of the tie-break, each of which took one
delay cell, and 37 of background skip, whose hold repair took 56 cells in
all against 33 in trial t5-eco. Both steps stayed within their budget (264
and 284 cells), and hold at FF after the route was +8.3 and +5.9 ps.

The hold repair keeps a setup floor F at SS, the worst setup slack of the
database that the stage starts from (zero if that is negative). No endpoint
may end more than 1 ps below F, or below its own slack before the stage where
that was already lower; the 1 ps covers the load that a delay cell on a side
branch adds to a shared driver. The stage checks every endpoint below F after
the hold repair and stops, with the paths, if one breaks the rule. The reason
is that F is what the route and the next ECO step start with: the route has
moved the worst path by up to 2.7 ps (the tie-break step of run rel), and an
ECO step's own cells need slack on the paths they join. Release 1.0's repair
had no floor, and one hold buffer (113 ps at SS) on the path from the queue's
head slot to the MV predictor's clock gate took the base's worst setup from
+28.1 to +7.2 ps. A hold endpoint that cannot be met within F is left below
the margin, and the stage prints it with its clock arrivals at both corners,
so that its cause (a late capture clock, a path shared with a setup-critical
one) can be read.

The stage times its result before the route: the new and changed nets get
placement estimates after an ECO edit and global-route estimates after the
repair, and every other net keeps sign-off's extraction.

Route after the repair
~~~~~~~~~~~~~~~~~~~~~~

By default (``REPAIR_ROUTE=full``) the stage routes every net again from its
guides, the changed nets from their new guides and all others from their own,
as release 1.0 did. A route that keeps the untouched nets' wires and vias, the
clock nets' included, is wanted, and three attempts at it failed on this
design (trials t1-repair, t2-repair, t3-repair and t4-repair):

* The router's incremental mode, with the kept nets routed, stops with
  DRT-1231. In its first pass it takes every routed net into each worker, and
  a pin joins a worker's net where a kept wire ends on the pin's shape inside
  the worker's box; the worker then needs one of the pin's access points
  inside the same box. The scan flops' SE, SI and D pins are M2 bars across
  the cell with one access point at one end, and kept wires often meet them
  at the other end, so a worker edge between the two stops the route, on
  unchanged SAD flops far from any edit. The access points themselves do not
  change: pin access before and after the edit agree on every pin.
* With every kept net made special for the route, its wire copied as special
  wiring (``REPAIR_ROUTE=changed``, ``flow/held_route.tcl``), the router sees
  the kept wires as fixed shapes and routes only the changed nets, in minutes.
  It does not weigh corner spacing between its new wires and special wiring,
  and left seven corner-spacing violations on the base's repair, which
  sign-off's routing check and deck found. Checking each route with the
  router's own checker (``drt::check_drc``) and routing the kept partners of
  each violation again did not converge in three rounds (9, 4, then 6 shared
  violations), since each net routed again lands beside other held nets.

The bound that an ECO step's route is meant to meet, ``nets_rerouted`` at
most twice the nets with changed pins (each changed net once, and at most as
many again for nets that the router must move beside them), is therefore not
met and not a goal of the ECO steps' sign-off: with the full reroute every
routed net counts. The held route, where it ends, routes the changed nets
and a few more (134 and 2 on the base's repair in t3-repair).

The longest path
~~~~~~~~~~~~~~~~

``u_queue/head_slot[0]`` to ``u_mvpred/u_clock_gate/u_icg/ENA`` carries
``pred_request = admit && !head_refresh``, where ``head_refresh`` is
``slot_refresh[admit_slot]`` read in the queue. The queue sits at the west end
beside the pixel and fetch pins, and the MV predictor at the east end beside
the MV row macro, so the path crosses about 112 um of the core. Its capture
is the clock gate's CLK pin, which sits on the tree above the leaves and
receives the clock about 193 ps before the launching flop does, so the path
has about 715 ps of the 1,000 ps cycle after 30 ps of uncertainty and 62 ps of
the gate's setup. On run rel's routed database before its repair, with
sign-off's parasitics, the path had +103.3 ps at SS. It keeps at least the
floor F, since the hold repair may not buffer it below F. No RTL change is
made for it: no report shows it below F.

ECO steps on the routed database
--------------------------------

Each ECO step edits the routed database of the step before it, and a fresh
synthesis of the step's patched RTL serves only as the reference that the edit
must equal. That synthesis adds 265 to 467 cells to the tracker for the
tie-break, depending on the mapping, so copying its cones would break the
budget of 300 added or resized cells. Each change is written instead as a
small patch module (``eco/<step>/patch.v``) whose ports are nets of the routed
design. The regular parts of a patch (distance pipeline, kept distances,
distance compare, the threshold's copies and compare) are written as kit cells,
so that a bit costs one or two cells, and Yosys and ABC map the rest.

``scripts/eco_build.py`` binds every port by function, never by name. It
simulates the start netlist and the synthesized patched RTL with random values
on every register, input port and SRAM output, the same values in both, and
the step's ``bindings.py`` gives each port the function that it must carry,
for example the borrow out of the low bits of a loop's subtraction. The root of
the start nets with that signature, in either polarity, is bound to the port.
A function that the random values set or clear in fewer than 1% of the
patterns is neither bound nor reused, because it can match an unrelated net
(run c2-eco bound the frame's threshold load, an admission at a frame start,
to a tie cell). Such a port is bound by structure instead, to a named pin or a
register's D net. A D net that a patch output replaces may feed only D pins,
directly or through buffers and hold cells that the layout's hold repair put
in front of another register's D pin; replacing it moves the buffer's input
too, so the buffer carries the new value on. Two outputs that replace the
same net (a function and its complement on a start that computes only one of
them) replace it once.
Every patch signal that a start net already carries is then taken from that
net, unread cells are dropped, and a start net that would feed more than four
patch pins gets a buffer of its own. The edited netlist is simulated against
the patched RTL's synthesis register by register, with values biased so that
every change is reached (equal costs on half of the patterns, equal distances
on a quarter, a background skip due on a quarter), and the build stops on any
difference. A tie-break patch without the tie in one loop fails there
(``make eco-check-bad``). The same simulation runs again on the routed
netlist, and sign-off's equivalence check proves the result.

A patch output may also take over only part of a start net's loads: those
whose combinational fan-out ends only at D pins of named registers. The build
looks for these loads on every start net with the port's function (buffered
copies included, looking through a buffer whose fan-out is mixed), leaves a
load whose fan-out meets only nets that another such output replaces, and
stops on a load that ends both at the named registers and elsewhere. A
function and its complement are bound as two ports, since synthesis keeps
both. Background skip uses this for the result's cost: the cost multiplexer
reads a background skip's mode as a skip's, whose cost is the SAD, so only
the multiplexer's select lines change (the selected mode, and each entry's
mode where synthesis merged the entry select into the multiplexer) and the
mode field of the result keeps its value. A background-skip patch that leaves
the per-entry selects unchanged fails the build's check on three cost bits
(``make eco-check-bad``).

The tie-break needs no equality test of the whole cost. A candidate that ties
in cost wins when its distance is smaller, which is the borrow of {cost,
distance} - {best cost, best distance}. The base compares by subtraction, so
the distance compare's borrow joins each loop's carry chain, and only the cost
bits below that point need an equality test. In a first trial the borrow
joined at bit 3, where the chain's own borrow comes early, and reached it 280
ps later than that borrow, so the 16x16 loop missed setup at SS by 151 ps. It
now joins at the first position from bit 8 on whose borrow has a net (bit 8 in
all five loops). Background skip gates the term that lets a search's result through
to the decision (no refresh and no skip) with the threshold compare, so that
the fields and the neighbours' blocks read as for intra, and sets the mode, the
SAD and the result's flag directly. The term is bound and replaced in each
polarity, since a start can compute it twice: run rel12's has a NOR2 for 22
loads and an OR2 for the complement's 145. The frame copy's load and its complement
come from separate gates on the same inputs.

The repair stage applies the edit (``flow/eco_edit.tcl``). New cells are placed
at the mean of the pins that they connect to and legalized with every other
cell locked. A new flop goes on the nearest leaf of the tree that clocks a
register sharing its clock in the patched RTL, with at most four new sinks a
leaf unless that tree has too few leaves. Its scan enable is the net of the
nearest register whose scan enable comes from the same root, with at most four
new loads a net. Hold repair keeps off the D nets that the step's bindings
name, so that its buffers stay off a path that shares those pins (the frame
copy's load in background skip). Before the timing repair, each new logic
cell whose output net reaches more than 250 ps of slew at any pin, on the
placement estimate, is sized up within its function and flavour until it
does not, and the stage stops if its largest size is still over. The bound
lies below Liberty's 320 ps because the estimate reads low: on run rel12's
background skip a NAND2x1 read 353 ps estimated and 370.5 ps in sign-off;
sized to NAND2x2 it reads 193 ps estimated, and sign-off finds no pin
over the limit. The new flops of each clock are spliced into the scan chain after the
nearest register of that clock whose output feeds one scan input, nearest
first. Hold is then repaired to 5 ps, or 13 ps on a flop whose hold paths
pass through the edit's nets (Repair after routing), and the design is
routed again.

Power and layers
----------------

Signals use M1 to M7. M8 and M9 carry power only, with the block's supply pins
on M9. The grid has M1 and M2 rails, M5 and M6 straps, M7, M8 and M9 straps, and
a macro grid on M5 over each macro's M4 supply pins. Cells are LVT, with SLVT
where synthesis and repair need speed (14.0% of cells at placement, against a
limit of 28%). The clock gate cell is the RVT one that the RTL instantiates.

Test
----

Every flip-flop is a muxed scan flip-flop. Scan chain 0 holds the ``cfg_clk``
registers and chains 1 to 7 the ``core_clk`` registers, so no chain mixes
clocks. Clock gates are ICG cells whose test enable is ``scan_en``. In scan
shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.
