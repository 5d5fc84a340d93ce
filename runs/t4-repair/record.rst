Trial t4-repair: held route with the router's checker between rounds (third attempt, second run)
================================================================================================

Run ``t4-repair`` is trial t3-repair's stage (``runs/t3-repair/record.rst``)
with one change: after each route the held nets are released and the
router's own checker (``drt::check_drc``) reads the routed nets' part of the
die in a session of its own (``flow/check_route.tcl``). A kept net that shares
a violation with a routed net, or that the router reports, joins the routed
nets, and the route runs again with all of them, up to three rounds. It ran on
run ``final``'s routed database at 12 threads from 22:24 to 23:00 UTC on
2026-12-22, with the scripts of the commit that adds this record and
``REPAIR_ROUTE=changed`` (then the default), from the same trial script as
t3-repair. The hold repair and its figures equal t3-repair's (67 buffers,
134 nets with changed pins, setup +28.1 ps at SS and hold +10.1 ps at FF on
the stage's own reading).

Two earlier starts of this run were ended by the kernel's out-of-memory
killer in the checker's session: the checker on the whole die took 34 GB
beside the routing session's 16 GB, and so did boxes around the routed nets
merged where they overlap, which grew to the whole die. The checker now reads
the tiles of at most 40 um a side that the routed nets meet (18 of 24 here),
in 4 minutes at 9.8 GB.

What the run printed
--------------------

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router: violations after passes 0, 1, 2; last pass; time; peak
     - Checker markers (corner spacing)
     - Violations shared by a routed and a kept net
   * - 0
     - 134
     - 67, 2, 1; 1 after 44 passes; 9.3 minutes; 16.6 GB
     - 615 (34)
     - 9 (the router's short and 8 from the checker)
   * - 1
     - 142
     - 81, 6, 5; 5 after 4 passes; 3.8 minutes; 17.6 GB
     - 611 (31)
     - 4
   * - 2
     - 146
     - 123, 12, 6; 6 after 4 passes; 3.4 minutes; 18.7 GB
     - 613 (30)
     - 6

The stage stopped::

   Repair: route round 2, 6 violations on nets routed here, 607 others, 4 kept nets to route next
   Error: routed_repair.tcl, 372 Repair: 6 violations left on nets routed here, ...

Twelve kept nets joined the routed ones, two of them clock nets::

   Repair: kept net u_sad/g_column\[13\].u_column/_0684_ routed in the next round
   Repair: kept net u_sad/g_column\[14\].u_column/_1136_ routed in the next round
   Repair: kept net clknet_leaf_36_u_sad\/g_column\[9\].u_column\/column_clk routed in the next round
   Repair: kept net u_sad/g_column\[6\].u_column/_1931_ routed in the next round
   Repair: kept net u_sad/g_column\[6\].u_column/net4701 routed in the next round
   Repair: kept net u_sad/g_column\[15\].u_column/_0877_ routed in the next round
   Repair: kept net clknet_3_6__leaf_u_mode\/g_search\[0\].capture_clk routed in the next round
   Repair: kept net u_sad/g_column\[1\].u_column/_0749_ routed in the next round
   Repair: kept net u_sad/g_column\[6\].u_column/_1948_ routed in the next round
   Repair: kept net u_sad/hold_chain\[531\] routed in the next round
   Repair: kept net net5773 routed in the next round
   Repair: kept net u_sad/net5527 routed in the next round

Findings
--------

* The rounds do not converge: each kept net routed again from its guides is
  laid beside other held nets, whose corner spacing the router again does not
  see, so each round finds new pairs (9, 4, then 6), and the router's own
  count rises too (1, 5, 6), since a net routed again among held ones has
  less room.
* The 607 other markers lie on untouched nets or on one routed net alone; the
  same rules (end-of-line keep-out, metal spacing, min width) are reported on
  the database that the full route writes, which sign-off's routing check
  passes. They are not this stage's.
* This is the third well-founded attempt at a route that keeps the untouched
  nets' wires, after t1-repair (pin access before the edit) and t2-repair
  (pin access before and after the edit, restart on DRT-1231), and it failed
  too. The full reroute stays the default (``REPAIR_ROUTE=full``); the held
  route stays in the stage as ``REPAIR_ROUTE=changed`` for further work.
  A route that keeps the kept nets near the routed ones regular, with their
  wires, so that the router sees and may move them, and holds only the rest,
  is a possible next attempt; it was not tried.

Not run
-------

No sign-off run: the stage wrote no database.
