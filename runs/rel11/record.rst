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
   * - base sign-off (4 jobs, beside the tie-break step): SIGNOFF PASS
     - 06:06, 06:45
     - 39
   * - tie-break step: sign-off's parasitics of the base, edit, hold repair,
       route (5 passes, 47.0 minutes, peak 30.5 GB), final report, GDS and
       the routed netlist's simulation check
     - 06:06, 07:12
     - 66
   * - tie-break sign-off (4 jobs, beside the background-skip step): SIGNOFF
       PASS
     - 07:12, 08:07
     - 55
   * - background-skip step (route 5 passes, 42.8 minutes, peak 30.4 GB)
     - 07:12, 08:11
     - 59
   * - own checks (xcheck, crossing, scan on three databases, targets,
       frozen, ECO build's bad patches, cones), beside the ECO revision's
       sign-off
     - 08:11, 08:22
     - 11
   * - ECO revision's sign-off (8 jobs): SIGNOFF FAIL on ``rtl`` alone
     - 08:11, 08:31
     - 20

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

The tie-break step
------------------

::

   Repair: before slow setup 34.7 ps, hold 16.0 ps
   Repair: before fast setup 278.0 ps, hold 8.1 ps
   ECO: 258 cells added, 56 of them flops
   Repair: the edit changes 393 nets, estimated from placement
   Repair: edited fast setup 278.2 ps, hold 6.0 ps
   Repair: the edited nets reach 2365 flops
   Repair: setup floor 34.7 ps at SS, 1 endpoints below it before hold repair
   Repair: 6 flops with hold paths through edited nets repaired to 13 ps
   [INFO RSZ-0032] Inserted 6 hold buffers.
   Repair: hold repaired fast setup 278.2 ps, hold 8.1 ps
   Repair: 264 cells added, 0 resized, 0 moved, 0 removed
   Repair: 399 nets with changed pins
   Repair: estimated slow setup 34.7 ps, hold 16.0 ps
   Repair: 399 nets with changed pins routed, 32784 other nets routed again
   eco_build: simulation check, 14353 registers, 0 differ, 0 absent

The six buffers went on scan and data paths of the tracker's new distance
registers (the worst before them was ``u_tracker/best_distance[4]`` on SI at
+5.95 ps). The route from the guides converged in five passes (20,003,
1,906, 983, 15, 0 violations). Sign-off gave SIGNOFF PASS with 28 checks
passed: setup +27.0 ps at SS (``u_cfg/set_qp_base[5]`` to
``u_rate/admitted[16]``), hold +17.0 ps at SS and +8.3 ps at FF, clock slew
57.5 ps at TT, 264 cells added and none resized or moved, ``nets_rerouted``
30,647, and the frozen check with no change to ports, pins, outline or clock
tree. The stage's estimate before the route read setup +34.7 ps at SS and
hold +8.1 ps at FF, 7.7 ps above and 0.2 ps below sign-off's figures.

The background-skip step
------------------------

::

   Repair: before slow setup 27.0 ps, hold 17.0 ps
   Repair: before fast setup 278.1 ps, hold 8.3 ps
   ECO: 228 cells added, 67 of them flops
   Repair: the edit changes 392 nets, estimated from placement
   Repair: edited slow setup 27.0 ps, hold -70.6 ps
   Repair: edited fast setup 278.0 ps, hold -55.0 ps
   Repair: hold repair keeps off 16 nets
   Repair: setup floor 27.0 ps at SS, 1 endpoints below it before hold repair
   Repair: 37 flops with hold paths through edited nets repaired to 13 ps
   [INFO RSZ-0032] Inserted 56 hold buffers.
   Repair: hold repaired fast setup 278.0 ps, hold 8.3 ps
   Repair: 284 cells added, 0 resized, 0 moved, 0 removed
   Repair: 463 nets with changed pins
   Repair: estimated slow setup 27.0 ps, hold 17.0 ps
   Repair: 463 nets with changed pins routed, 32569 other nets routed again

The edit's new paths before their buffers (-55.0 ps at FF) and the 37 flops
at the higher margin took 56 hold buffers, 23 more than trial t5-eco's 33,
for 284 cells in all against the budget of 300. The route from the guides
converged in five passes (20,606, 1,978, 1,136, 15, 0 violations).

The edit's estimate before the route read setup +27.0 ps at SS and hold
+8.3 ps at FF, 2.3 ps above and 2.4 ps above sign-off's figures. Sign-off::

   FAIL  rtl          5 of 6 items passed, 1178 s
        fail registers: 288 of 14445 registers' next states differ from the RTL: u_sad.g_column[0].u_column.diff_q[1][0], ...
        note: 128 registers of the final netlist have no partner: u_sad.g_column[0].u_column.diff_q[0][10], ...
   SIGNOFF FAIL moonrise_me_eco (not signed off): 27 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: setup +24.7 ps at SS (``u_cfg/set_qp_base[5]`` to
``u_rate/admitted[16]``), hold +15.0 ps at SS, +13.6 at TT and +5.9 at FF,
clock slew 58.4 ps at TT, equiv on all 14,420 registers against the patched
RTL's synthesis, the 24 gate-level runs, DRC, LVS, IR drop (1.78% VDD, 1.46%
VSS), power (190.8 mW), the frozen check (67 listed clock-tree changes, the
new flops) and the goals (284 cells added, 0 moved), with ``nets_rerouted``
30,654. The hold miss of trial t5-eco did not come back: the result register
``u_mode/res_data[52]`` is not among the worst hold paths at FF.

The ``rtl`` item has the same names and counts as on runs c2-eco, c2-eco-2
and t5-eco: the RTL's ``diff_q[1]`` and ``quad_q[0]`` registers of each SAD
column are reported different or unmatched, and 128 of the netlist's
``diff_q`` registers have no partner. The step does not touch the SAD
array. ``make cones-check`` in this run compared the fan-in cone of each of
the 9,207 SAD registers with the tie-break step's netlist and found none
different, the tie-break step's own ``rtl`` check proved all 14,377 of its
registers against the RTL, and this step's ``equiv`` proved all 14,420
registers against the synthesis of its patched RTL. We take the item as a
fault of the check and list it in ``signoff/pending`` with that reason; the
ECO revision is therefore not signed off.

Own checks
----------

Every own check of ``make signoff`` passed, and each bad input failed::

   xcheck: PASS, outputs known in 2453 core and 235 cfg cycles after power-up, core reset and register reset
   crossing: PASS, both handshakes across each reset, at 10 ns and at each bound
   crossing: PASS, each run past its bound fails
   scan: PASS, 8 chains, 14297 of 14297 scan flops on the chains (base), 14353 (tie-break), 14420 (ECO revision)
   check_layout: pass (base: utilization 55.1%, SLVT 13.1%, core_clk insertion 328.3 ps, spread 121.0 ps at SS)
   check_layout: pass (ECO revision: 55.4%, SLVT 13.0%, 328.9 ps, 120.1 ps)
   check_layout: 1 failures (the SLVT-heavy copy, as it must)
   check_frozen: PASS (19 macros in place, 80640 power grid shapes unchanged, each ECO step)
   check_frozen: FAIL (the copy with a moved macro, as it must)
   cones: PASS, 9207 registers matching u_sad\..*, 0 cones differ, 0 missing from the start
   cones: FAIL, 9207 registers matching u_sad\..*, 1 cones differ (the bad copy, as it must)

``make signoff`` ended at 08:31:18 with exit status 2, from the ECO
revision's sign-off alone.

Release runs
------------

``signoff run --release`` ran from the main checkout (where the lock check
compares the locked limits), on rel11's databases, with ``runs/signoff.csv``
holding the figures that rel11 recorded::

   signoff run signoff/moonrise_me.toml -D run=final-repair --release -j 4 --out build/signoff/release-base
   SIGNOFF PASS moonrise_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/moonrise_me_tiebreak.toml -D run=final --release -j 4 --out build/signoff/release-tiebreak
   SIGNOFF PASS moonrise_me_tiebreak: 30 passed; not applicable: antenna, rebuilt, levels, faults

No release run was made on the ECO revision, since its ``rtl`` item is open.
A first run of its configuration with the item in ``signoff/pending`` read
the figures file before the ECO revision's rows had been copied from rel11's
clone, and failed ``record`` on them (284 cells against release 1.0's 267),
with ``rtl`` shown as open and every other check passing::

   SIGNOFF FAIL moonrise_me_eco (not signed off): 28 passed; failed: record; open: rtl; not applicable: antenna, rebuilt, levels, faults

Run again with the ECO revision's recorded rows in place (``--out
build/signoff/rel11-eco-open2``, 09:08 to 09:28), it gave::

   SIGNOFF OPEN moonrise_me_eco (not signed off): 29 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults

Views
-----

``make views`` wrote the hand-off views of the base (``RUN=final-repair
VIEWS=build/views/base``, 08:26 to 08:36) and of the ECO revision
(``RUN=final-eco VIEWS=build/views/eco``, 08:39 to 08:48), beside the
release runs, and ``make views-check`` read each back against the sign-off
report of the same database::

   base: setup_slack_func_SS_ns +34.7 ps against sign-off's +34.7 ps, agrees
   base: hold_slack_func_FF_ns +8.1 ps against sign-off's +8.1 ps, agrees
   base: model SS, TT, FF: 812 arcs, 110 Reg Clk to Q, 351 hold, 351 setup
   base: VIEWS CHECK PASS (0 failed, 0 could not run)
   ECO revision: setup_slack_func_SS_ns +24.7 ps against sign-off's +24.7 ps, agrees
   ECO revision: hold_slack_func_FF_ns +5.9 ps against sign-off's +5.9 ps, agrees
   ECO revision: VIEWS CHECK PASS (0 failed, 0 could not run)

Setup at FF (a port path against the SS reference register) and hold in
shift (sign-off also counts the scan flops' D pins) are not compared, as
before. ``scripts/report_pins.tcl`` gives the same pin table on both
databases as on c2's.
