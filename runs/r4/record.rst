Run r4: scan chains, clock tree and routing
===========================================

This run takes the placed database of run ``base`` (the committed RTL, placed
with ``make -C flow place report RUN=base``) through scan stitching, the clock
tree, hold repair and global routing. Detailed routing did not finish, so
there is no GDS yet. The placed files were copied into the variant ``r4`` with
their time stamps, and the later stages were run with::

   make -C flow cts RUN=r4 NUM_CORES=8
   make -C flow route RUN=r4 NUM_CORES=8

From the placed database on, the flow's ``cts``, ``route`` and ``finish``
targets run only their own stage, so a change to the RTL or to an earlier
setting never restarts synthesis under a routed run.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs at the start of the clock tree stage, on the
legalized placement. Chain 0 holds every ``cfg_clk`` flop and chains 1 to 7
the ``core_clk`` flops, flops behind a clock gate included, so no chain mixes
clocks (the registers of each clock are taken from the timer). The
``core_clk`` flops are sorted by x and cut into seven strips of equal count.
Each strip is split again into an even number of columns about 8 um wide, and
the chain runs up the first column, down the next and so on, which brings it
back to the south edge where its scan pins are. The strips go to chains 1 to 7
in the order of their ``scan_in`` pins along that edge. The tie cell on each
``scan_out`` is removed and the port joins the last flop's output net.

SDFH has only QN, so each chain inverts from one flop to the next. Where a
chain would end on a synchronizer or reset synchronizer flop, the last other
flop is moved to the end. No chain ends on one in this run.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - First flop
     - Last flop
   * - 0
     - cfg_clk
     - 403
     - ``u_cfg/zsad_b[0]``
     - ``u_cfg/snapshot_qp_base[2]``
   * - 1
     - core_clk
     - 1,979
     - ``u_queue/in_data[126]``
     - ``u_sad/g_column[13].u_column/carry_q[4]``
   * - 2
     - core_clk
     - 1,980
     - ``u_sad/g_column[13].u_column/diff_q[0][49]``
     - ``u_sad/g_column[14].u_column/carry_q[5]``
   * - 3
     - core_clk
     - 1,980
     - ``u_reader/u_south/q[78]``
     - ``u_sad/g_column[14].u_column/quad_q[1][7]``
   * - 4
     - core_clk
     - 1,980
     - ``u_reader/u_south/q[93]``
     - ``u_sad/g_column[15].u_column/hold_out[36]``
   * - 5
     - core_clk
     - 1,980
     - ``u_sad/g_column[15].u_column/lower_q[0][12]``
     - ``u_sad/g_column[15].u_column/upper_q[0][25]``
   * - 6
     - core_clk
     - 1,980
     - ``u_core_reset_sync/hold[1]``
     - ``u_sad/g_column[14].u_column/hold_out[54]``
   * - 7
     - core_clk
     - 1,980
     - ``u_rate/expected[24]``
     - ``u_rate/sum[34]``

The flop names drop the ``$_DFF_P_`` and ``$_SDFF_*`` suffixes that synthesis
adds. The chains were not flushed in simulation.

Clock tree
----------

The tree is built from BUFx12 (LVT) with the clock wires estimated on M5
(``set_wire_rc -clock -layer M5`` in ``flow/clock.tcl``). The 37 clock pins of
the 19 SRAMs are taken off ``core_clk`` before the tree, and
``flow/post_cts.tcl`` gives each SRAM a BUFx12 of its own beside its clock
pins. Each such buffer is fed from a branch above the leaf of the nearest flop,
chosen so that the SRAM sees the clock at least 30 ps ahead of the flops' mean
arrival at the fast corner, where the SRAMs' 50 ps of hold binds. Two passes
move a buffer one level further up if it still arrives too late.

The first attempt hung the SRAM pins straight on such a branch. Their load and
wire made the branch late, and every flop below it too. The SRAMs then came
50 to 200 ps after the flops, and worst hold before repair was -273 ps. With
a buffer of its own for each SRAM, they come ahead of the flops:

::

   Clock: core_clk flops' mean arrival 382.0 ps slow, 228.3 ps fast
   Clock: core_clk registers at slow from 336.3 to 478.4 ps
   Clock: core_clk registers at fast from 201.8 to 285.0 ps
   Clock: u_win_b/g_bank\[6\].u_ram/u_macro from core_clk_regs, 5 levels up, 306.2 ps slow, 179.2 ps fast
   Clock: u_win_p/g_bank\[7\].u_ram/u_macro from clknet_0_core_clk_regs, 4 levels up, 353.0 ps slow, 202.0 ps fast

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Mean insertion delay at the ``core_clk`` registers (ps)
     - 382
     - 228
   * - Register arrivals, earliest to latest (ps)
     - 336 to 478
     - 202 to 285
   * - SRAM clock arrivals (ps)
     - 306 to 353
     - 179 to 202
   * - SRAMs ahead of the registers' mean (ps)
     - 29 to 76
     - 26 to 49

Eleven SRAMs ended on the net right below the root buffer, the highest branch
that the script allows. The spread of 142 ps at the slow corner comes mostly
from the gated branches. The tree builder balances the 77 clock gates'
subtrees against the free ones only coarsely, and the SRAM buffers on the top
nets added about 20 ps at the late end.

After the tree, ``post_cts.tcl`` reads the SDC again with the tree built,
repairs setup and hold at both corners with a hold margin of 10 ps, and
legalizes:

::

   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0046] Found 5258 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12591 hold buffers.
       final |       0 |   12591 |            0 |    +5.9% |  10.001 |   0.000 | u_sad/g_column[7].u_column/ref_q[60]$_DFF_P_/SI

Ten of the hold buffers (BUFx2) sit in front of SRAM inputs, most of them on
the queue's read address, so the early SRAM clock covers nearly all of the SRAMs'
hold. Of the 12,591 buffers, 7,314 end on a scan input (547 of them on a net
that also feeds logic), 1,361 on a flop's D pin and about 3,900 on gate
inputs in front of flops. Neighbours in a chain, and many functional pairs
too, hang on different leaves, gated and free, which stand up to 142 ps
apart. The buffers took 5.9% more cell area.

.. image:: hold_buffers.png

The picture shows the design after the tree, with the hold buffers in green
and the clock buffers in magenta. Hold buffers crowd the west edge beside the
pixel and fetch pins, whose inputs have a minimum delay of 0, the register
port at the north edge, and the east end. Elsewhere they are spread with the
flops.

Routing
-------

Global route on M2 to M7 found no overflow. Its repair added six buffers for
slew and 692 hold buffers, and one cell was swapped to SLVT for setup:

::

   [INFO GRT-0018] Total wirelength: 557438 um
   Total          3870166        762359           19.70%             0 /  0 /  0
       final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    2.803 |        0.0 |        0.0 |      0 | u_rate/admitted\[16\]$_SDFFE_PP0P_/D
       final |       0 |     692 |            0 |    +0.3% |  10.000 |   0.000 | u_reader/bank_q[150]$_DFF_P_/SI

The worst setup endpoint is still the rate control counter of run r3's record,
behind the queue's head slot and search control's admit decision. M2 and M3
carry most of the wire (34% and 31% of their tracks).

Figures
-------

Timing is the flow's own, with ``scan_en`` free and both corners in one
session, so each slack is the worse of slow and fast. Slacks are in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed (base)
     - After the tree
     - Global route
   * - Cells (no taps)
     - 61,138
     - 76,460
     - 77,158
   * - Cell area (um2)
     - 10,333
     - 11,733
     - 11,785
   * - Utilization
     - 52.0%
     - 56.9%
     - 57.0%
   * - SLVT share
     - 14.0%
     - 11.9%
     - 11.8%
   * - Setup WNS, TNS
     - +20.8, 0 (ideal clocks)
     - +0.7, 0
     - +2.8, 0
   * - Hold WNS
     - -18.3 (ideal clocks)
     - +10.0
     - +10.0
   * - Hold buffers
     - 0
     - 12,591
     - 13,283
   * - Wire length (um)
     -
     - 374,343 (estimated)
     - 557,438
   * - Stage time
     -
     - 10 min
     - 24 min

Detailed routing
----------------

Detailed routing on M2 to M7 did not finish. Pin access took about 8
minutes, and the router's first pass had reached 80% after 31 minutes when the
machine ran out of memory and the kernel stopped it, at 24 GB. Other jobs on
the machine held most of the rest of its 47 GB at the time.

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 3732 violations.
       elapsed time = 00:16:27, memory = 19606.02 (MB).
       Completing 80% with 9703 violations.
       elapsed time = 00:31:23, memory = 23417.06 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 19604 (openroad.bin) total-vm:24963512kB, anon-rss:24170032kB

The first pass always leaves violations, so whether the router converges is
still open, and no routed database, DRC count, extracted timing or GDS exists
for this run. ASAP7 has no antenna rules, so no antenna repair was needed.
The router's memory grows with the 77,000 cells, and the hold buffers account
for 13,000 of them.

Sign-off's early run
--------------------

On the stitched database after the tree, sign-off's early run passes lock,
placement, exceptions and constrained, and fails sdc:

::

   FAIL  sdc          21 of 23 items passed, 230 s
           fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS); scan_in[1], scan_in[2], scan_in[3] and 4 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.2] ns as written at SS)
           fail output_delay/func: scan_out[0]: no [[timing.port]] gives output_ns (the SDC has [0, 2] ns as written at SS); scan_out[1], scan_out[2], scan_out[3] and 4 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.2] ns as written at SS)

Before the stitch the scan inputs drove nothing and the outputs were tied, so
the check left them out. The limits need a ``[[timing.port]]`` entry in func
mode for ``scan_in[0]`` and ``scan_out[0]`` (0 to 2 ns) and for the other
scan ports (0 to 0.2 ns), or the func SDC must drop their delays. Shift mode
passes, under the entry that covers every port.

Open points
-----------

* Detailed routing, the final report with the SPEF read for each corner, the
  GDS and sign-off are still to run, with about 25 GB free for the router.
  ``make -C flow finish RUN=r4`` does all of it, starting again from global
  route.
* 13,283 hold buffers add 16,000 cells and most of the router's time. The
  142 ps spread between the gated and free branches of the tree is the likely
  cause, on scan and functional paths alike. Balancing those branches, and
  ordering each chain by leaf as well as by location, should cut them.
* The SRAM buffers on the nets right below the root load them and delay the
  latest flops by about 20 ps. A separate branch from the root for the SRAMs
  would avoid it.
* The chains were not flushed in simulation, and the early run's sdc failure
  above must be settled in the limits or the SDC.
* Hold and setup were judged by the flow with ``scan_en`` free and both
  corners in one session, not yet by sign-off in func and shift modes.

Scan flush
----------

``make scan-check SCAN_DATABASE=build/flow/results/asap7/moonrise_me/r4/5_1_grt.odb``
shifted a pseudo-random stream through every chain of the global-route
database::

   scan: chain 0 cfg_clk    403 flops, 0 inverters, inverting     pass, 3813 bits after 403 cycles
   scan: chain 1 core_clk  1979 flops, 0 inverters, inverting     pass, 2237 bits after 1979 cycles
   scan: chain 2 core_clk  1980 flops, 0 inverters, non-inverting pass, 2236 bits after 1980 cycles
   scan: PASS, 8 chains, 14262 of 14262 scan flops on the chains, 4216 shift cycles, 73 s


Second routing attempt
----------------------

Detailed routing was started again from the global-route database, with
8 threads and the machine otherwise idle but for simulations. Pin access took
9 minutes. The first pass ended after 40 minutes with 20,315 violations and
24.9 GB at its peak. The second pass was at 60% with 10,993 violations after a
further 25 minutes when we stopped it, because the run with the current RTL
(r5) needed the memory and this database's RTL had since changed.

::

   [INFO DRT-0199]   Number of violations = 20315.
   [INFO DRT-0267] cpu time = 05:03:11, elapsed time = 00:39:48, memory = 23492.90 (MB), peak = 24931.53 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 60% with 10993 violations.

Chains by leaf and delay cells (r4h)
------------------------------------

To test the cure for the hold buffers, the placed files of r4 were copied into
a variant ``r4h`` and only its clock tree stage was run again, with two
changes. The chains are now stitched after the tree (``flow/post_cts.tcl``
sources ``flow/scan_stitch.tcl``), and ``serpentine`` visits the flops leaf by
leaf, so that neighbours in a chain share a leaf buffer. Hold repair may also
use the HB delay cells, which the platform bars with its other small cells
(``unset_dont_use`` before the repair). The SDC was a copy of the func SDC with
the port names of that RTL.

::

   [INFO RSZ-0046] Found 2547 endpoints with hold violations.
       final |       0 |    2675 |            0 |    +1.8% |  10.012 |   0.000 | u_sad/g_column[7].u_column/ref_q[126]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2675 hold buffers.
   Repair: 2675 hold buffers, 0 of them in front of SRAM inputs

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 after the tree
     - r4h after the tree
   * - Endpoints with hold violations before repair
     - 5,258
     - 2,547
   * - Hold buffers
     - 12,591
     - 2,675
   * - Area added by the repair
     - 5.9%
     - 1.8%
   * - Cells after the stage
     - 76,460
     - 66,545
   * - Setup WNS after the repair (ps)
     - +0.7
     - +6.7

The worst hold endpoints before repair were the loader's input registers
(-139 ps), which see the fetch port at a minimum delay of 0. The tree itself is
unchanged (the same mean arrivals and spread). r4h was not routed; the
changes went into the next runs.
