Run r3: SAD columns in their halves
===================================

This is the first result of the layout: the RTL snapshot of run r2, placed with
a region for each half of the SAD array during global placement, then setup
repair and global route. It was run with ``make -C flow place report RUN=r3``
on eight threads. The RTL was that of r2, a working copy from before the
search core's first commit (16c6374).

What was changed
----------------

Run r2 placed every SAD column half above and half below the macro band
(see its record). ``flow/regions.tcl`` now puts columns 0 to 7 in a region
north of the band and 8 to 15 in one south of it, each as wide as its columns
need at 60% fill (86.7 x 63.8 um, from x 22.5 um to the MV macro). The placer
keeps every other cell out of a region, and legalization treats a region as a
fence and could not place repair buffers and tap cells inside it (DPL-0036,
then DPL-0033). So the regions only guide global placement, and
``flow/place.tcl`` removes them before detailed placement. Hold repair moved
from placement to the clock tree stage.

::

   Regions: 19876 column cells (3472 um2) in sad_north, 86.7 x 63.8 um
   Regions: 19986 column cells (3481 um2) in sad_south, 86.7 x 63.8 um
   [INFO GPL-1016] Region 'sad_south' placement finished at iteration 444
   [INFO RSZ-0098] No setup violations found

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - Cells placed
     - 61,557
     - 61,256
   * - Cell area (um2)
     - 10,375
     - 10,343
   * - Utilization, start and placed
     - 47.9%, 51.8%
     - 47.9%, 51.7%
   * - SLVT share
     - 13.9%
     - 13.9%
   * - WNS at placement (ps)
     - +15.4
     - +58.5
   * - TNS at placement (ps)
     - 0
     - 0
   * - Hold WNS at placement (ps)
     - +0.1 (repaired)
     - -18.5 (not repaired)
   * - WNS, TNS at global route (ps)
     - -14.2, -27.2
     - +45.8, 0
   * - Global route overflow
     - 0
     - 0
   * - Wire length (um)
     - 456,978
     - 451,581

Cells by unit after synthesis (``flow/cell_counts.tcl``), with one SAD column
(``g_column[3]``) at 2,455 cells, 577 flops and 389 um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - u_sad
     - 39,875
     - 9,255
     - 6,291
   * - u_mode
     - 4,237
     - 881
     - 582
   * - u_reader
     - 4,092
     - 1,232
     - 671
   * - u_rate
     - 3,079
     - 499
     - 407
   * - u_tracker
     - 2,607
     - 631
     - 370
   * - u_cfg
     - 1,734
     - 695
     - 285
   * - u_queue
     - 1,640
     - 634
     - 258
   * - u_loader
     - 1,561
     - 316
     - 210
   * - u_ctrl
     - 895
     - 127
     - 107
   * - u_mvpred
     - 502
     - 60
     - 67
   * - others
     - 45
     - 8
     - 4
   * - total
     - 60,267
     - 14,338
     - 9,253

The queue and MV areas leave out their macros. Placement adds 1,000 cells,
mostly repair and port buffers.

Worst paths
-----------

The ten worst setup endpoints at placement all lie in rate control and share
one path: the queue's head slot register, through the queue's head logic and
search control's admit decision (an OR4 and an inverter with a fanout of 11),
into the +1 carry chains of the ``admitted``, ``lead`` and ``expected``
counters, ten OR3 levels deep. The path crosses the die from the queue at the
west end (x 16 um) to rate control at the east end (x 130 um), and its wire
and buffers take about 150 ps.

::

   u_rate/admitted[16]$_SDFFE_PP0P_/D   941.08  882.63   58.45 (MET)
   u_rate/admitted[15]$_SDFFE_PP0P_/D   938.65  855.55   83.10 (MET)
   u_rate/lead[14]$_SDFFE_PP0P_/D       946.37  861.41   84.95 (MET)
   u_rate/lead[16]$_SDFFE_PP0P_/D       941.17  855.61   85.55 (MET)
   u_rate/expected[9]$_SDFF_PP0_/D      946.47  855.03   91.44 (MET)
   u_rate/expected[8]$_SDFF_PP0_/D      946.52  854.12   92.39 (MET)

The rest of the ten are the same endpoints' scan inputs, which share the data
net until the chains are stitched. Registering the admit decision in search
control before rate control counts it would take the path off the list, if
later changes eat the margin. The worst hold paths are the queue SRAMs' write
data (-18.5 ps against the 58 ps that the macro asks for), which the clock
tree stage repairs.

Layout
------

.. image:: units.png

Green is SAD columns 0 to 7, yellow 8 to 15, cyan the reference reader in the
channels and the strip, magenta the queue and loader at the west end and the
register block at the north-east corner, red the tracker beside the MV macro,
and dark green mode decision, rate control and search control at the east
edge. The tracker's box (17 x 78 um beside the MV macro) is filled to 49%
and has 531 um2 free, room for far more than 300 cells.

.. image:: congestion.png

Routing use stays near 50% outside the macros. The heaviest layers are M3
(28%) and M2 (26%).

Open points
-----------

* The register block sits at the north-east corner, about 40 um east of its
  pins, because the SAD region covers the north edge's centre and the core
  side of the block talks to rate control and mode decision. It runs at
  100 MHz, so this costs nothing yet.
* Hold, the clock tree, detailed routing and DRC were not run.
* The scan inputs are tied to each flop's data until the chains are stitched.
