Run rel11: make signoff from a clean checkout of commit 272774d
===============================================================

Run rel11 is the run for release 1.1: one ``make signoff`` in a fresh clone
of commit 272774d with an empty build folder, at the flow's fixed count of 12
threads::

   git clone /work/main rel11 && cd rel11 && git checkout 272774d
   ln -s <empty folder> build
   make signoff RUN=final

It started on 2026-12-23 at 03:48:45 UTC. The commit differs from release 1.0
(3c49e00) in the repair stage only, on the three points that release 1.1
addresses: the hold repair keeps a setup floor at SS, an edit is timed with
estimates of its new and changed nets before the route (its own paths at a
higher hold margin), and the stage counts the nets that it routes again. The
RTL, the ECO patches, the constraints and every stage up to the base's route
are release 1.0's. The route after each repair is still the full reroute from
the guides (``REPAIR_ROUTE=full``), because the route that keeps the untouched
wires failed three attempts (``runs/t3-repair/record.rst``,
``runs/t4-repair/record.rst``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start, end (UTC)
     - Minutes
   * - synthesis (both ECO steps' RTL beside it)
     - 03:48, 03:52
     - 3.5
   * - floorplan
     - 03:52, 03:54
     - 1.6
   * - placement and its setup repair
     - 03:54, 04:02
     - 8.6
   * - clock tree and scan stitching
     - 04:02, 04:07
     - 4.5
   * - route: global 7 minutes, detailed 50 (the router's passes 46.2, peak
       28.3 GB)
     - 04:07, 05:05
     - 58.5
   * - final report and GDS
     - 05:05, 05:09
     - 4
   * - repair on the routed database: sign-off's parasitics, hold repair,
       route (5 passes, 44.3 minutes, peak 29.8 GB), final report and GDS
     - 05:09, 06:06
     - 57

The base's route repeated release 1.0's exactly: the router's seven passes
(19,788, 1,887, 923, 20, 3, 3, 0 violations) are run rel's, at 46.2 minutes
here against 85 on run rel's machine and 32.0 for run final in the session
before, so this machine ran about 1.4 times slower than it did then. The
repair on the routed database repeated trial t5-repair's::

   Repair: before slow setup 28.1 ps, hold 17.4 ps
   Repair: before fast setup 279.2 ps, hold -1.7 ps
   Repair: setup floor 28.1 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired fast setup 279.2 ps, hold 10.1 ps
   Repair: 67 cells added, 0 resized, 0 moved, 0 removed
   Repair: 134 nets with changed pins
   Repair: estimated slow setup 28.1 ps, hold 17.4 ps
   Repair: 134 nets with changed pins routed, 32272 other nets routed again

and its route from the guides took the same five passes (20,020, 1,813, 926,
30, 0 violations).

The base's sign-off ran at four jobs beside the tie-break step, from 06:06 to
06:45::

   PASS  slack        36 of 36 items passed
   PASS  clocks       ...  slew/func/TT 56.623 ps (at most 60); port_skew/func/FF/core_clk 0.018658 ns (at most 0.05)
   PASS  rtl          6 of 6 items passed
   SIGNOFF PASS moonrise_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +34.7 ps (``u_cfg/set_qp_base[5]`` to ``u_rate/admitted[16]``),
hold +16.0 ps at SS, +14.1 at TT and +8.1 at FF, IR drop 1.78% on VDD and
1.46% on VSS, 190.6 mW, 0 router markers and no deck marker outside the
stock rules.

The run was still in its ECO steps when this part was written (07:10 UTC).
