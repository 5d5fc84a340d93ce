Run r7: port registers, far registers and port buffers, up to global route
===========================================================================

Run r7 tried the fixes for four of run c1's open items on c1's placed
database, through the clock tree and global route, at 3 threads beside c1's
detailed route::

   make -C flow cts RUN=r7 NUM_CORES=3
   make -C flow orfs-do-5_1_grt RUN=r7 NUM_CORES=3

Port registers
--------------

Every one of the 371 registers behind the stream ports sits on the
free-running part of the tree, at the die's edges. With the flow's
placement parasitics they were clocked 81 to 130 ps after the mean arrival
(sign-off on c1: up to 84 ps at SS). The gated SAD columns hold two thirds of
the registers and set the mean, and the free tree arrives later than they do.
``flow/post_cts.tcl`` now gives the port registers of each leaf a BUFx12 of
their own, fed from the lowest branch above their old leaf that lets them see
the clock at the mean, and moves a buffer a level up or down over three
passes::

   Clock: 10 port register buffers moved one level
   Clock: 7 port register buffers moved one level
   Clock: 8 port register buffers moved one level
   Clock: 371 port registers on 45 buffers at slow, -26.4 to 20.6 ps from the mean
   Clock: 371 port registers on 45 buffers at fast, -21.1 to 7.1 ps from the mean

The scan chains are stitched after this, by the new leaves.

Far registers
-------------

The tree builder places some leaf buffers at the centre of a cluster that
holds dummy loads. Four loader leaves had every register 45 to 60 um from the
buffer, and c1's clock slew miss (74 ps at TT) is on one of them. Registers
more than 30 um from their leaf's driver now get a BUFx12 beside them::

   Clock: 36 registers on 15 far leaves moved to buffers beside them

Hung on the leaf net, the new buffers made these registers the latest in the
design (slowest register 516.8 ps against 501.3 ps in c1, flow estimate at
slow). Fed from the leaf buffer's input instead, the slowest was 511.0 ps.

Port buffers
------------

Each scan output now has a BUFx4 beside its pin, and ``test_mode`` a BUFx6f at
its pin and a BUFx2 beside each reset synchronizer (``flow/repair.tcl``). With
placement parasitics the north synchronizer's pins saw 430.8 ps of slew before
(limit 320 ps) and none was over after.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - c1
     - r7
   * - Hold buffers, tree and global route
     - 2,955
     - 2,896
   * - Setup WNS after global-route repair (ps)
     - +1.4
     - +0.6
   * - Global-route overflow
     - 0
     - 0
   * - Track use
     - 18.9%
     - 18.9%

The global-route figures come from the first pass of r7, with the far
registers' buffers on the leaf nets. The second pass, with them fed from
above, was stopped during global route to start r8. The figures are the
flow's own, and none of them was judged by ``signoff``. The fixes and the new power grid
went into run r8.
