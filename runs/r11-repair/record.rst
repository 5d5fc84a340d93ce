Trials r11-repair: repair on the routed database of run r11
============================================================

Run r11 signed off with a hold margin of only +2.1 ps at FF, and the ECO
revisions need a stage that edits and repairs a routed database and routes it
again. We built that stage (``flow/routed_repair.tcl``, ``make -C flow
repair``) and tried it on r11's routed database, in a run folder of its own,
r11-repair. Every trial started from the same point::

   signoff run signoff/moonrise_me.toml -D run=r11 --only parasitics -j 4 --out build/signoff/r11-parasitics
   Repair: before slow setup 63.8 ps, hold 19.9 ps
   Repair: before fast setup 282.2 ps, hold 2.1 ps

These equal sign-off's figures for r11, so the stage reads the layout as
sign-off does (SS and FF SPEF, the project SDC with the tree built).

Hold repair at 10 and 15 ps
---------------------------

At a 10 ps margin the hold repair found 113 endpoints below it at FF and
inserted 86 buffers, and the incremental global route passed::

   [INFO RSZ-0046] Found 113 endpoints with hold violations.
   final |       0 |      86 |            0 |    +0.1% |  10.003 |   0.000 | u_sad/g_column[0].u_column/carry_q[5]$_DFF_P_/SI
   Repair: 86 cells added, 0 resized, 0 moved, 0 removed

At 15 ps it found 851 endpoints and inserted 841 buffers, and the incremental
global route stopped on congestion (``[ERROR GRT-0116] Global routing finished
with congestion``). The margin is therefore 10 ps.

Detailed routing that keeps the other wires
-------------------------------------------

An earlier hold fix on run r8 destroyed only the wires of the nets whose pins
had changed and kept every guide. Track assignment then laid a route for every
net over its existing wires, and the router stood at 745,060 violations at 30%
of its first pass. Two further trials kept the other nets' wires:

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed again
     - Other nets
     - Violations after passes 0, 1, 2
     - End
   * - 1 (8 threads)
     - 172 on changed pins
     - 68,206 keep their wires, guides removed
     - 695, 570, 564
     - ``[ERROR DRT-1231] Pin u_sad/g_column\[0\].u_column/cur_q\[118\]$_DFF_P_/SI does not have access point`` in pass 2, on a net that was not touched, after 44 minutes
   * - 2 (12 threads)
     - 172 on changed pins and 1,018 whose guides cross a changed cell
     - 67,188 keep their wires, fixed, guides removed
     - 5,283
     - stopped in pass 1

Removing the kept nets' guides did stop the double routes of r8's trial. But
the router kept working the whole die in every pass, at 13 to 17 minutes a
pass and 26 to 30 GB, and its first three passes, which leave routed nets
alone, could not clear the markers around the new buffers. Fixing the other
nets made it worse. Both trials were ended by the kernel's out-of-memory
killer, at 28.4 and 29.9 GB, while simulator builds ran beside them.

The stage as committed
----------------------

The committed stage routes every net again from its guides: the nets of
changed cells from the new guides of the incremental global route, every other
net from its own. That is the flow's own detailed route, which has converged
on this design in every run. It changes the wires of untouched nets, so their
parasitics move, and the hold margin must cover that move. Run c2 measures it
(``runs/c2/record.rst``).

A route that keeps the other nets' wires is still wanted for the ECO
revisions. The next attempt will take the held nets out of the router's reach
altogether, as special nets with their wires as special wiring, so that the
router sees them like the power grid.

Not run
-------

No trial reached the fill, the final report or sign-off. The figures above are
the stage's own and the router's.
