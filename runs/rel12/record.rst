Run rel12: make signoff of the mended RTL from a clean checkout of commit 9d077e2
===============================================================================

Run rel12 lays out the RTL that mends three faults at the ports: the bit-count
queue in rate control, the frame starts that wait on the port after a core
reset, and the settings fence after a core reset. It is one ``make signoff``
in a fresh clone of commit 9d077e2 with an empty build folder, at the flow's
fixed count of 12 threads::

   git clone /work/main rel12 && cd rel12
   ln -s <empty folder> build
   make signoff RUN=final

It started on 2026-12-23 at 22:12 UTC. A first start at 21:14, on the RTL of
commit 998060e, was stopped in its base route at 22:10, when the crossing
check showed that a short core reset let the core skip the fence (its
acknowledge synchronizer read its reset value); commit 9d077e2 mends that.
The flow scripts, the constraints, the outline and the ECO patches' layout
parts are release 1.1's; the background-skip patch rebuilds the commit start
from the new idle condition of ``cfg_regs``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start, end (UTC)
     - Minutes
   * - synthesis (both ECO steps' RTL beside it): 63,043 cells, 1,434 more
       than release 1.1's 61,609, most of them the count queue (rate control
       933 flops)
     - 22:12, 22:18
     - 6
   * - floorplan
     - 22:18, 22:21
     - 2.5
   * - placement and its setup repair
     - 22:21, 22:37
     - 16
   * - clock tree and scan stitching: setup repaired from -83 ps to +9.4 ps
       (``u_rate/u_gate_frame`` enable), 2,495 hold cells of the flow's own
       repair
     - 22:37, 22:46
     - 9
   * - route: global 6 minutes (no overflow, 19.2% of the tracks used), setup
       +0.3 ps after its repair; detailed 62 minutes, 7 passes (19,797,
       2,035, 926, 23, 2, 2, 0 violations), peak 28.8 GB
     - 22:46, 00:10
     - 83
   * - final report and GDS
     - 00:10, 00:16
     - 6.5
   * - repair on the routed database: sign-off's parasitics, hold repair,
       route (5 passes: 19,764, 2,011, 873, 20, 0 violations), final report
       and GDS
     - 00:16, 01:47
     - 90.5
   * - tie-break step, beside the base's sign-off
     - 01:47, stopped
     -

The stages ran beside our own checks and the function sign-off of the same
RTL on the remaining cores, so their times are longer than release 1.1's
(route 58.5 minutes there).

The repair on the routed database started from sign-off's parasitics::

   Repair: before slow setup 25.0 ps, hold 12.4 ps
   Repair: before fast setup 276.1 ps, hold 1.0 ps
   Repair: setup floor 25.0 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired fast setup 276.1 ps, hold 10.0 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 110 cells added, 0 resized, 0 moved, 0 removed
   Repair: 220 nets with changed pins
   Repair: estimated slow setup 25.0 ps, hold 16.4 ps

so the base before the repair had +25.0 ps of setup at SS and +1.0 ps of
hold at FF, with 11,444 um2 of standard cells (release 1.1: 11,155).

The route after the repair routed the 220 nets with changed pins and 32,383
others again and converged in five passes.

Base sign-off, not finished
---------------------------

The clone's base sign-off (4 jobs, beside the tie-break step) had reported
these checks when the session stopped::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

``slack`` passes at every corner and mode, but the run was stopped before its
figures were written, so no slack figure of the repaired base is recorded
here. The ``port_buffers`` miss is new in this layout: the scan input of
chain 0 reaches logic without a port buffer. Its cause has not been read yet.
The clone's testbench is that of commit 9d077e2, in which run ``core_reset``
fails on the mended RTL (its count waited on the port under the old
acceptance rule, fixed in the testbench at a7668a8), so its ``bench``,
``coverage``, ``mutants`` and ``gatesim`` results would not count in any case.
The remaining checks (DRC, routing, IR drop, power, clocks, goals and the
function checks) had not reported. The tie-break and background-skip steps
and their sign-off, and the own checks of ``make signoff``, were not reached.
