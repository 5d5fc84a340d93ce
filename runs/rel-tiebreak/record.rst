Run rel-tiebreak: the tie-break step of run rel
===============================================

The tie-break step of run rel (``runs/rel/record.rst``): ``make signoff
RUN=final`` in a fresh clone of commit c5491cc ran ``make -C flow eco-edit
RUN=final ECO=tiebreak`` on the base database that the same run had just
rebuilt and repaired (``final-repair``), and wrote ``final-tiebreak``. The
patched RTL had been synthesized as the reference netlist earlier in the same
run (``eco-synth``, 5 minutes). The stage ran from 19:00 to 21:12 UTC on
2026-12-21 (2 hours 12 minutes) at the flow's 12 threads, beside the base's
sign-off run (4 jobs). The scripts are c5491cc's, which differ from those of
run c2-tiebreak (commit 358c849): the repair stage reads the constraints again
after an edit, spreads new flops over the scan-enable nets and can keep the
hold repair off named nets.

.. image:: eco_cells.png

The picture (``make -C flow eco-picture RUN=final ECO=tiebreak``) shows the
56 new flops in red and the 202 patch cells in green, all in the tracker at
the east end of the band.

The edit
--------

The edit equals c2-tiebreak's: 56 new registers, the same five borrow nets of
the compare loops replaced, 258 cells. The flops went onto 15 scan-enable
nets (c2-tiebreak: one)::

   eco_build: 56 registers added, 0 removed, 1 renamed
   eco_build: simulation check, 14353 registers, 0 differ, 0 absent
   eco_build: {"cells": 202, "flops": 56, "reused_nets": 2, "replaced_nets": ["u_tracker/_1649_", "u_tracker/_1732_", "u_tracker/_1787_", "u_tracker/_1837_", "u_tracker/_1887_"]}
   ECO: 258 cells added, 56 of them flops
   ECO: 56 new flops on 15 scan enable nets
   ECO: 56 flops on u_tracker/tracker_clk/0 spliced into the scan chain after u_tracker/part_vector\[14\]$_DFFE_PP_, before u_tracker/part_vector\[36\]$_DFFE_PP_

Repair and route
----------------

The stage timed the edit on the start's sign-off SPEF ("before" is the base's
sign-off) and repaired hold to 5 ps::

   Repair: before slow setup 7.2 ps, hold 16.2 ps
   Repair: before fast setup 277.4 ps, hold 8.4 ps
   Repair: edited slow setup 7.2 ps, hold 16.2 ps
   Repair: edited fast setup 277.5 ps, hold -1.8 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Repair: 260 cells added, 0 resized, 0 moved, 0 removed
   Repair: 395 nets with changed pins

The route from the guides converged in five passes (19,885, 1,775, 970, 17,
0 violations), 1 hour 40 minutes at a peak of 29.3 GB (c2-tiebreak: eight
passes in 48.0 minutes on the faster machine)::

   [INFO DRT-0199]   Number of violations = 19885.
   [INFO DRT-0199]   Number of violations = 1775.
   [INFO DRT-0199]   Number of violations = 970.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 16:17:26, elapsed time = 01:39:41, memory = 25261.87 (MB), peak = 29298.90 (MB)

The build's simulation check passed on the routed netlist (``eco_build:
simulation check, 14353 registers, 0 differ, 0 absent``).

Sign-off
--------

``signoff run signoff/moonrise_me_tiebreak.toml -D run=final -j 4 --record``
ran from 21:12 to 22:19 beside the background-skip step's route::

   SIGNOFF PASS moonrise_me_tiebreak: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base (run rel)
     - Tie-break (this run)
     - c2-tiebreak
   * - setup at SS, TT, FF (ps)
     - +7.2, +228.8, +278.2
     - +4.5, +229.4, +278.7
     - +2.0
   * - hold at SS, TT, FF (ps)
     - +16.2, +14.3, +8.4
     - +16.1, +14.0, +5.6
     - +5.6 (worst)
   * - cells added, resized, moved
     -
     - 260, 0, 0
     - 260, 0, 0
   * - placed cells, utilization
     - 68,009, 55.1%
     - 68,269, 55.3%
     -
   * - wire, router violations
     - 413,574 um, 0
     - 416,273 um, 0
     - 416,127 um, 0
   * - power, IR drop
     - 190.6 mW, 1.78%
     - 190.8 mW, 1.78%
     - 190.8 mW
   * - bench, coverage, mutants
     - 1,683 cycles; 100%, 100%; 28 of 30, 19 of 20
     - the same
     -

The c2-tiebreak column is its row in ``runs/signoff.csv`` before this run
replaced it.

Not run here
------------

The ``signoff run --release`` of this configuration, ``make frozen-check``
and ``make scan-check`` on this database run later in run rel and are in its
record.
