Run rel2: make signoff at commit 3c49e00, release 1.0
=====================================================

Run rel ended with every sign-off run at SIGNOFF PASS but one own check
failed, ``make eco-check-bad`` on a stale bad patch (``runs/rel/record.rst``).
Commit 3c49e00 renews that patch and changes nothing else that a stage reads.
Run rel2 is the same command in a fresh clone of 3c49e00, over run rel's
build folder, with the ECO sign-off runs at 8 jobs::

   git clone /work/main rel2 && cd rel2 && git checkout 3c49e00
   ln -s <run rel's build folder> build
   make signoff RUN=final JOBS_BESIDE=8

It ran from 2026-12-21 23:40 to 2026-12-22 01:36 UTC (1 hour 56 minutes)
and ended with exit status 0. This is the run of release 1.0.

What ran again
--------------

The stage runner compares the SHA-256 of each stage's inputs with its stamp.
The patch that 3c49e00 changes (``tests/cases/eco/tiebreak_bad``) is read by
no layout stage, so synthesis, floorplan, placement, clock tree, route,
finish, the repair and both ECO steps' synthesis and edit all printed
``inputs unchanged since its last run, skipped``. The databases of the
release are therefore run rel's, made from inputs with the same content as
3c49e00's, and run rel's pictures, views and layout records
(``runs/rel``, ``runs/rel-tiebreak``, ``runs/rel-eco``) apply to them. The
three sign-off runs and every own check ran again.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - layout stages, both ECO steps' synthesis and edit
     - 23:40, 23:41
     - skipped, inputs unchanged
   * - base sign-off (8 jobs)
     - 23:41, 00:14
     - SIGNOFF PASS, 27 checks passed
   * - tie-break sign-off (8 jobs)
     - 00:14, 00:52
     - SIGNOFF PASS, 28 checks passed
   * - ECO revision's sign-off (8 jobs, beside the own checks)
     - 00:52, 01:36
     - SIGNOFF PASS, 28 checks passed
   * - own checks
     - 00:52, 01:11
     - all passed

The last lines of the three sign-off logs::

   SIGNOFF PASS moonrise_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moonrise_me_tiebreak: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS moonrise_me_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Every recorded figure equals run rel's, except the RTL simulation's run time
(``rtl_simulation_s``, 11.2 to 13.0 s), and ``runs/signoff.csv`` after the
ECO revision's run is byte for byte the committed one. The ``rtl`` check,
whose SAD-register result has differed between layouts before
(``runs/c2-eco-2/record.rst``), passed on all three databases again.

Own checks
----------

- ``make xcheck``: ``outputs known in 2453 core and 235 cfg cycles after
  power-up, core reset and register reset``.
- ``make crossing-check crossing-check-bad``: both handshakes across each
  reset passed at 10 ns and at each bound; the bad copy failed
  (``copy across a register reset takes the committed set``), and each run
  past its bound failed, as they must.
- ``make scan-check`` on the three databases: 8 chains each, ``14297 of
  14297``, ``14353 of 14353`` and ``14420 of 14420`` scan flops, 74 to 87 s.
- ``make targets-check``: base 55.1% utilization, SLVT 13.1% (8,933 of
  68,009 cells), ``core_clk`` insertion 328.6 ps and spread 119.3 ps at SS;
  the ECO revision passed likewise; the bad case failed at 42.0% SLVT.
- ``make frozen-check`` from the route to the repair, the repair to the
  tie-break step and the tie-break step to the ECO revision: 19 macros in
  place and 80,640 power-grid shapes unchanged each time; the moved-macro case
  failed.
- ``make eco-check-bad``: the ECO build rejected both bad patches by its
  simulation check (the tie-break case with ``u_tracker.part_distance`` and
  ``part_vector`` registers among those that differ, background skip with 3
  bits of ``u_mode.res_data``).
- ``make cones-check cones-check-bad``: 9,207 SAD registers, 0 cones differ
  between the tie-break step and the ECO revision; the changed cone was found.

Release runs
------------

``signoff run signoff/<configuration>.toml --release -j 4`` from the
project's main checkout, where the lock check compares the locked limits, on
these databases, with files whose content equals 3c49e00's but for documents
and run records, and ``runs/signoff.csv`` as committed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run time (UTC)
     - Verdict
   * - base (``-D run=final-repair``)
     - 00:29 to about 01:35
     - SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
   * - tie-break (``-D run=final``)
     - 01:03 to about 02:15
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
   * - ECO revision (``-D run=final``)
     - 23:53 to 01:03
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults

Nothing is pending in any of the three. The lock and record checks, N/A in
the clone, pass here.

What was not redone
-------------------

No layout stage ran at 3c49e00 itself; each was skipped because its inputs'
content equals that of run rel's stage at c5491cc. A wholly empty build
folder at 3c49e00 would take about nine and a half hours on this machine, and
was not run.
