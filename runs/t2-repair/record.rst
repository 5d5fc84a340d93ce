Trial t2-repair: route of the changed nets with pin access before and after the edit (second attempt)
======================================================================================================

Run ``t2-repair`` is the base's repair stage (``flow/routed_repair.tcl`` with
``REPAIR_ROUTE=changed``, the form landed in commit 995bebe, with up to eight
restarts) on the routed database of run ``final`` (synthesis to GDS at commit
d5c94b7 on this machine, 18:36 to 19:29 UTC on 2026-12-22), with sign-off's
SS and FF parasitics of that database, at 12 threads. It ran as
``make -C flow repair RUN=final`` into ``final-repair`` from 19:30 and was
stopped at 20:28 UTC in its fourth route. It differs from the first attempt
(``runs/t1-repair/record.rst``) in two points:

* the router's pin access ran on the routed cells before the edit and again
  after it, and every pin whose preferred access points differed between the
  two had its net routed again with the changed nets;
* when the router stopped with DRT-1231, the named pin's net lost its wire too
  and the route started again.

What the run printed
--------------------

The stage's own lines (``7_repair.log``), equal to t1-repair's up to the
route::

   Repair: before slow setup 28.1 ps, hold 17.4 ps
   Repair: before fast setup 279.2 ps, hold -1.7 ps
   Repair: access points of 242492 pins read before the edit
   Repair: setup floor 28.1 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired slow setup 28.1 ps, hold 17.4 ps
   Repair: hold repaired fast setup 279.2 ps, hold 10.1 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 68 cells added, 0 resized, 0 moved, 0 removed
   Repair: 136 nets with changed pins
   Repair: estimated slow setup 28.1 ps, hold 17.4 ps
   Repair: estimated fast setup 279.2 ps, hold 10.1 ps
   Repair: 0 kept nets on pins whose access points moved, 0 pins left without one

The routes (one log each, ``7_repair_route_N.log``):

.. list-table::
   :header-rows: 1

   * - Route
     - Nets without wires
     - Violations after passes 0, 1
     - End
   * - 0
     - 136 changed
     - (pass 0 not ended)
     - ``DRT-1231`` on ``u_sad/g_column\[1\].u_column/lower_q\[0\]\[4\]$_DFF_P_/SE``
       (net ``net5900``, a scan-enable net of 48 pins), in pass 0 after
       about 7 minutes
   * - 1
     - the same and ``net5900``
     - 2,110, 1,318
     - ``DRT-1231`` on ``u_sad/g_column\[6\].u_column/hold_out\[15\]$_DFF_P_/SI``
       in pass 2, after 20 minutes
   * - 2
     - the same and that SI net
     - 2,695, 1,901
     - ``DRT-1231`` on ``u_sad/g_column\[0\].u_column/hold_out\[17\]$_DFF_P_/D``
       in pass 2, after 18 minutes
   * - 3
     - the same and that D net
     - (stopped in pass 0)
     - stopped by hand at 20:28

Each pass took 8.5 to 10 minutes at a peak of 30.4 GB, about as long as a
pass of the full route. The stage was stopped because every restart began the
route again from its first pass, the violation counts of the same passes rose
from one restart to the next (2,110 then 2,695 after pass 0), and each
restart found a new pin.

Why the router stopped
----------------------

The first pin was read off ``final``'s database in a session of its own
(OpenROAD, ``read_db``, the pin's access points, shapes and wire):

* The pin's preferred access point as stored by the route stage, M1 at
  (1.215, 0.045) um in the cell, equals the one that ``pin_access`` computes
  again on the same database, and the stage found no pin in the whole design
  whose preferred access points changed with the edit. No cell abuts the flop
  but an unchanged NAND2. The access points were not lost.
* The scan flop's SE pin (SDFHx1) is drawn as two M1 stubs at the cell's two
  ends joined by an M2 bar across the cell. The pin's only preferred access
  point is on the east stub. The kept M2 wire of ``net5900`` meets the bar at
  its west end, 0.97 um from that access point, and connects through the bar
  alone.
* In its first pass, an incremental route initialises every routed net in
  every worker (a box of 7 x 7 global-route cells of 0.57 um). A pin joins a
  worker's net when a kept wire ends on the pin's shape inside the worker's
  box, and the worker then needs one of the pin's access points inside the
  same box: with none, it stops with DRT-1231. A worker edge between the bar's
  west end and the east stub does exactly that. In later passes, workers with
  markers are initialised the same way, at other offsets, which is where the
  SI and D pins of two other SAD flops stopped the second and third routes.

So the trials t1-repair, t2-repair, r11-repair and c2-eco-2 all stopped on a
property of the router's incremental mode on kept wires, not on anything the
edit did: any wire that meets a wide pin away from its access points can stop
it, wherever the edit is. Ripping the named net and restarting costs a full
pass each time and does not converge.

Outcome
-------

Second attempt failed. The next attempt takes every unchanged net out of the
router's reach as special wiring for the route (``runs/t3-repair``).

Not run
-------

No route ended, so there is no routed database, no sign-off run and no count
of nets routed again.
