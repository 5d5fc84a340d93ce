Trial t5-repair: the repair stage as committed (full reroute, setup floor) on run final
======================================================================================

Run ``t5-repair`` is the base's repair stage with the scripts of commit
edfa002, whose default route is the full reroute (``REPAIR_ROUTE=full``), on
run ``final``'s routed database (synthesis to GDS at commit d5c94b7's flow on
this machine, 18:36 to 19:29 UTC on 2026-12-22) with sign-off's SS and FF
parasitics of that database. It ran at 12 threads from 23:00 to 23:40 UTC,
from the same trial script as t3-repair (``flow/Makefile``'s ``repair-run``
after sign-off's parasitics), and wrote ``final-repair``.

What the run printed
--------------------

::

   Repair: before slow setup 28.1 ps, hold 17.4 ps
   Repair: before fast setup 279.2 ps, hold -1.7 ps
   Repair: setup floor 28.1 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired slow setup 28.1 ps, hold 17.4 ps
   Repair: hold repaired fast setup 279.2 ps, hold 10.1 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 67 cells added, 0 resized, 0 moved, 0 removed
   Repair: 134 nets with changed pins
   Repair: estimated slow setup 28.1 ps, hold 17.4 ps
   Repair: estimated fast setup 279.2 ps, hold 10.1 ps
   Repair: 134 nets with changed pins routed, 32272 other nets routed again

The route from the guides converged in five passes (20,020, 1,813, 926, 30,
0 violations) in 32.0 minutes at a peak of 29.7 GB.

Sign-off
--------

``signoff run signoff/moonrise_me.toml -D run=final-repair -j 4 --out
build/signoff/t5-repair`` (23:40 to 00:05 UTC, beside the tie-break step's
edit): every check passed but ``record``, which compares with release 1.0's
recorded figures::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       15 of 16 items passed
        fail setup_slack_ns: 0.034708, recorded as 0.007213 (within 0.02)
   SIGNOFF FAIL moonrise_me (not signed off): 28 passed; failed: record; ...

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run rel's repair)
     - t3-repair (held route)
     - t5-repair (full reroute)
   * - setup at SS, func
     - +7.2 ps, u_queue/head_slot[0] to u_mvpred/u_clock_gate/u_icg/ENA
     - +28.2 ps
     - +34.7 ps, u_cfg/set_qp_base[5] to u_rate/admitted[16]
   * - hold at SS / TT / FF
     - +16.2 / +14.3 / +8.4 ps
     - +17.4 / +15.5 / +9.3 ps
     - +16.0 / +14.1 / +8.1 ps
   * - clock slew at TT
     - 57.8 ps
     - 57.6 ps
     - 56.6 ps
   * - port registers' skew (``port_skew_ns``)
     - (not in the record)
     - 45.5 ps
     - 45.5 ps
   * - hold buffers, nets with changed pins
     - 67, (not counted)
     - 67, 134
     - 67, 134
   * - nets routed again beside the changed ones
     - every net
     - 2 (and 7 corner-spacing violations)
     - 32,272
   * - router passes, minutes, peak
     - 5, 84.6 (run rel's machine), 28.4 GB
     - 2 routes, 7.7, 16.4 GB
     - 5, 32.0, 29.7 GB

The setup floor kept the base's worst setup at SS from falling (release 1.0's
repair had taken it from +28.1 to +7.2 ps with one hold buffer on the queue's
path to the MV predictor's clock gate); the full reroute then moved it to
+34.7 ps on another path. The stage's estimate before the route (setup
+28.1 ps at SS, hold +10.1 ps at FF) was 6.6 ps below and 2.0 ps above
sign-off's figures. The record check fails only because setup moved from
release 1.0's recorded figure; a release run records the new one.
