Trial t3-repair: route of the changed nets with every other net held as special wiring (third attempt, first run)
=================================================================================================================

Run ``t3-repair`` is the base's repair stage on run ``final``'s routed
database (``final-repair``), as in ``runs/t2-repair/record.rst``, with a new
route: every net whose pins did not change is made special for the route and
its wire is copied as special wiring (``flow/held_route.tcl``), so that the
router sees it as a fixed shape, like the power grid, and routes only the
changed nets. The held nets' own wires are detached and their guides set
aside for the route, and both come back unchanged afterwards. A net that the
router reports in a violation against a held net is released and routed in a
second round. The stage ran from 20:47 to 20:58 UTC on 2026-12-22 at 12
threads, from a trial script outside the repository that repeats
``flow/Makefile``'s ``repair-run`` after sign-off's parasitics, then the
final report and GDS. The scripts were an uncommitted form of those of the
commit that adds this record: the same held route without the checker rounds
of t4-repair, and with ``REPAIR_ROUTE=changed`` as the default.

Three faults of the method, found on the flow's stock gcd layout before this
run, are handled in ``flow/held_route.tcl``: the router stops on a special
net's guides (DRT-0218), so they are kept aside; it crashes at its end in
``dbITerm::setAccessPoint`` on the access points that the database still
holds for a special net's pins, so those are cleared; and it rewrites every
net's wire at its end, so each held net's own wire is detached until release.
On gcd, 40 changed nets routed clean in 5 seconds and the 407 held nets kept
their wires exactly.

What the run printed
--------------------

::

   Repair: hold repaired slow setup 28.1 ps, hold 17.4 ps
   Repair: hold repaired fast setup 279.2 ps, hold 10.1 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 67 cells added, 0 resized, 0 moved, 0 removed
   Repair: 134 nets with changed pins
   Repair: estimated slow setup 28.1 ps, hold 17.4 ps
   Repair: estimated fast setup 279.2 ps, hold 10.1 ps
   Repair: 68245 nets held as special wiring, 1187085 shapes
   Repair: route round 0, 2 nets in violations, 1 of them held
   Repair: held net u_sad/g_column\[13\].u_column/_0684_ released and routed again
   Repair: route round 1, 0 nets in violations, 0 of them held
   Repair: 134 nets with changed pins routed, 2 other nets routed again

The first route took 6 minutes 15 seconds at a peak of 16.4 GB (67, 2, then 1
violation for 42 passes: a short between a new wire and the held net), the
second 1 minute 23 seconds and ended with none. The full route of release
1.0's repair took 85 minutes of router passes on the machine of run rel. The
hold repair placed 67 buffers here against 68 in t1-repair and t2-repair,
whose stage ran the router's pin access on the database before the edit.

Sign-off
--------

``signoff run signoff/moonrise_me.toml -D run=final-repair -j 4 --out
build/signoff/t3-repair`` (21:02 to 21:29): SIGNOFF FAIL, with every other
check passing::

   FAIL  routing      5 of 7 items passed
        fail rules/Corner_Spacing/M2: 3 ...: clknet_3_6__leaf_u_mode/g_search[0].capture_clk and u_tracker/net8514 at 116.958 151.839 um, scan_in[1] and u_sad/g_column[14].u_column/_1136_ at 33.870 14.373 um, ...
        fail rules/Corner_Spacing/M3: 4 ...: ..., net8500 and u_sad/g_column[1].u_column/_0749_ at 107.955 185.899 um, ...
   FAIL  drc          3 of 4 items passed
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (107.95, 185.90) in moonrise_me; stock blocks have none
   FAIL  record       15 of 16 items passed
        fail setup_slack_ns: 0.028208, recorded as 0.007213 (within 0.02)

Figures: setup +28.2 ps at SS (func), hold +9.3 ps at FF and +17.4 ps at SS,
clock slew at TT 57.62 ps, port-register skew 45.5 ps (figure
``port_skew_ns``), 0 nets of the clock tree routed again. The record check
fails because setup moved from release 1.0's +7.2 ps, as intended.

Findings
--------

* The held route ends, fast: no DRT-1231, since the router no longer
  initialises kept wires.
* The router does not check corner spacing between its new wires and special
  wiring: all seven corner-spacing violations pair a net routed here (or
  routed again) with a held one, and the router reported none. The router's
  own checker (``drt::check_drc``) on the routed database finds six of them
  among its 652 markers (the other 645 lie on untouched nets, or on one net
  alone, and the full route leaves them too).
* A fix that keeps the method: after each route, release the held nets, run
  the checker on the whole design, and route again, with the changed nets,
  every kept net that shares a violation with a net routed here
  (``runs/t4-repair/record.rst``).
