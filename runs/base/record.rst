Run base: placement of the committed RTL
========================================

This run takes the committed RTL (commit 49dda05) through synthesis,
floorplan, power grid, placement, setup repair and global route with the flow
of run r3, using ``make -C flow place report RUN=base NUM_CORES=8``. It
repeats r3 because r2 and r3 placed an earlier working copy of the search
core, so this run gives the figures of the repository.

Timing is read in func mode at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, scan flip-flops, clock gates, 5% OCV, 10% on the SRAM macros and 30 ps
of setup uncertainty.

::

   standard cells 9231.7 um2, macros 4564.6 um2
   core 138.240 x 207.360 um (28665.4 um2), utilization 48.1%
   core 138.2 x 207.4 um, cells 61138 (10333.1 um2), macros 4564.6 um2, utilization 52.0%
   Vt SL    8565 cells  14.0%
   placement: WNS 20.8 ps, TNS 0.0 ps, hold WNS -18.3 ps (func, ideal clocks)
   global route: WNS 15.6 ps, TNS 0.0 ps, hold WNS -17.7 ps (func, ideal clocks)
   Total          3870159        616246           15.92%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - r3 (earlier RTL)
     - base
   * - Cells after synthesis
     - 60,267
     - 60,088
   * - Cells placed
     - 61,256
     - 61,138
   * - Utilization, start and placed
     - 47.9%, 51.7%
     - 48.1%, 52.0%
   * - SLVT share
     - 13.9%
     - 14.0%
   * - WNS, TNS at placement (ps)
     - +58.5, 0
     - +20.8, 0
   * - WNS, TNS at global route (ps)
     - +45.8, 0
     - +15.6, 0
   * - Hold WNS (ps, repaired after the tree)
     - -18.5
     - -18.3
   * - Global route overflow
     - 0
     - 0

The core is 0.43 um narrower than in r3 because the committed RTL has 15 um2
less standard-cell area.

Worst paths
-----------

The worst endpoints are again rate control's ``admitted``, ``lead`` and
``expected`` counters (+20.8 to +74.8 ps). The path starts at the queue's head
slot register at the west end (fanout 10, 111 ps), runs through the queue's
head logic and rate control's ``qp_valid`` gate into search control's admit
decision (an OR3 and an INVx4 with a fanout of 13), and ends in the +1 carry
chains of the counters, OR2 and OR3 gates about ten deep. About 90 ps of it is
the wire across the die from the queue to rate control. The r3 margin was
larger because the earlier RTL had one gate less in ``qp_valid``.

::

   u_queue/head_slot[0]$_SDFFE_PP0P_/QN   110.9 ^  fanout 10
   place4681/Y (BUFx3)                    246.6 v
   u_rate/_5350_/Y (OA21x2)               336.6 v  wire east
   u_ctrl/_0780_/Y (INVx4)                503.6 ^  fanout 13
   u_rate/admitted[16]/D                  slack +20.8 ps

If the clock tree takes this margin, registering the admit pulse in search
control before rate control counts it removes the path. The RTL is left as it
is for now, because the margin is positive at global route and the change
touches the admission handshake.

Layout
------

.. image:: units.png

Green is SAD columns 0 to 7 north of the band, yellow 8 to 15 south of it,
cyan the reference reader in the four channels and the strip, magenta the
queue and loader at the west end and the register block at the north-east
corner, red the tracker beside the MV macro, and dark green mode decision,
rate control and search control along the east edge.

.. image:: congestion.png

Routing use is 15.9% of all tracks, with M3 (28%) and M2 (26%) the heaviest,
and no overflow on any layer.

Not run
-------

Scan stitching, the clock tree, hold repair, detailed routing, DRC and the
sign-off checks of timing and layout.
