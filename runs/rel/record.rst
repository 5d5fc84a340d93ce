Run rel: make signoff from a clean checkout of commit c5491cc
=============================================================

Run rel was to be the run for release 1.0: one ``make signoff`` in a fresh clone of
commit c5491cc with an empty build folder, at the flow's fixed count of 12
threads::

   git clone /work/main rel && cd rel
   ln -s <empty folder> build
   make signoff RUN=final

It started on 2026-12-21 at 13:25 UTC. The machine stopped at 18:38, during
the base's sign-off run, and the same command was started again at 18:59 in a
fresh clone of the same commit over the same build folder. It ended at 23:50
with exit status 2: the three sign-off runs gave SIGNOFF PASS and every own
check passed but one, ``make eco-check-bad``, whose tie-break bad patch had
not followed a change of the step's patch (below). Release 1.0 is therefore
not this run.

Why the run goes by stages
--------------------------

A first clean run of commit c75062e on this machine was stopped after two
hours, at the base's detailed routing: its router passes were the same as
c2's, but each took about twice as long (the first pass 27.9 minutes). At that
rate the whole of ``make signoff`` takes about nine and a half hours (an
estimate from the stage times below and c2's and the ECO steps' records), more
than one run of the machine lasts. Commit c5491cc therefore puts every stage of
``make signoff`` through ``flow/stage.sh``, which skips a stage whose inputs'
content equals that of its last passing run, so that the same command,
started again in a fresh clone of the same commit over the same build folder,
goes on from the first stage that had not finished. The record will say where
the run was stopped and started again.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start, end (UTC)
     - Minutes
     - c2 (record of run c2)
   * - synthesis (both ECO steps' RTL beside it, 5 minutes each)
     - 13:25, 13:31
     - 6
     -
   * - floorplan
     - 13:31, 13:34
     - 3
     -
   * - placement and its setup repair
     - 13:34, 13:49
     - 15
     -
   * - clock tree and scan stitching
     - 13:49, 13:57
     - 8
     -
   * - route: global 12 minutes, detailed 93 (the router's passes 85)
     - 13:57, 15:44
     - 106
     - detailed 45 (the router's passes 41.5)
   * - finish (fill, final report, GDS)
     - 15:44, 15:51
     - 7.5
     -
   * - synthesis to GDS in all
     - 13:25, 15:51
     - 146
     - 78
   * - repair on the routed database: sign-off's parasitics, hold repair, route
       (the router's passes 84.6), final report and GDS
     - 15:51, 17:41
     - 110
     - 51 (the router's passes 41.5)
   * - base sign-off (4 jobs, beside the tie-break step), stopped with the
       machine after 23 checks had passed
     - 17:41, 18:38
     - 57
     -
   * - second start: synthesis to the repair skipped (their inputs unchanged)
     - 18:59, 19:00
     - 1
     -
   * - base sign-off again (4 jobs, beside the tie-break step): SIGNOFF PASS
     - 19:00, 20:11
     - 71
     - 15 (12 jobs, alone)
   * - tie-break step (``runs/rel-tiebreak/record.rst``): route 5 passes, 100
       minutes
     - 19:00, 21:12
     - 132
     -
   * - tie-break sign-off (4 jobs, beside the background-skip step): SIGNOFF
       PASS
     - 21:12, 22:19
     - 67
     -
   * - background-skip step (``runs/rel-eco/record.rst``): route 7 passes, 91
       minutes
     - 21:12, 23:10
     - 118
     -
   * - ECO revision's sign-off (8 jobs, beside the own checks): SIGNOFF PASS
     - 23:10, 23:50
     - 40
     -
   * - own checks: xcheck, crossing, scan on three databases, targets,
       frozen, ECO build, cones
     - 23:10, 23:37
     - 27
     -

The flow run ``final`` repeats c2's. The detailed router converged in the
same seven passes (19,788, 1,887, 923, 20, 3, 3, 0 violations; peak 28.4 GB),
and the clock tree gave the same arrivals (core_clk registers at slow from
357.5 to 466.0 ps, 371 port registers on a tree of their own)::

   [INFO DRT-0199]   Number of violations = 19788.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Clock: core_clk registers at slow from 357.5 to 466.0 ps

The repair repeats c2's too: the same 67 hold buffers, and the route from the
guides converged in the same five passes (19,819, 1,896, 1,010, 26, 0; peak
29.5 GB)::

   Repair: before slow setup 28.1 ps, hold 17.4 ps
   Repair: before fast setup 279.2 ps, hold -1.7 ps
   Repair: 67 cells added, 0 resized, 0 moved, 0 removed

The tie-break step started at 17:41 beside the base's sign-off and was
stopped after three minutes, in its parasitics, since it could not end before
the machine stopped and the base's sign-off runs faster alone. Its stage
starts again from its beginning when the run goes on.

The base's sign-off run gave SIGNOFF PASS with 27 checks passed and none
pending (not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record). Every figure that it recorded equals c2's row in ``runs/signoff.csv``
(setup at SS +7.2 ps, hold at FF +8.4 ps, 68,009 placed cells, 190.6 mW, IR
drop 1.78%)::

   PASS  gatesim      24 of 24 items passed, 3536 s
   PASS  drc          3 of 3 items passed, 4167 s
   PASS  rtl          6 of 6 items passed, 4206 s
   PASS  mutants      2 of 2 items passed, 4267 s
   SIGNOFF PASS moonrise_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

At the second start every stage up to the repair printed ``inputs unchanged
since its last run, skipped``, and the tie-break step began anew at 19:00.

Within the run the stage runner already skipped work: ``make -C flow repair``
found synthesis to finish unchanged after ``make -C flow all`` and went
straight to the repair.

Base: layout, views and report excerpts
---------------------------------------

.. image:: layout.png

``make -C flow picture RUN=final-repair`` drew the repaired base
(``layout.png``; ``congestion.png`` is the flow's final congestion map). The
global route of ``final`` (``5_1_grt.log``) has no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              626150        193909           30.97%             0 /  0 /  0
   M3              887464        270784           30.51%             0 /  0 /  0
   M4              683786        100003           14.62%             0 /  0 /  0
   Total          3835892        720330           18.78%             0 /  0 /  0

Sign-off recorded 68,009 placed cells at 55.1% utilization, 413,574 um of
wire and 0 router violations. ``make views RUN=final-repair
VIEWS=build/views/base`` took 13 minutes beside the tie-break route, and
``make views-check`` (3 minutes 21 seconds) read every view back and timed the
netlist with its SPEF against the base's sign-off report::

   timing func SS: worst setup +7.2 ps, u_queue/head_slot[0]$_SDFFE_PP0P_/QN to u_mvpred/u_clock_gate/u_icg/ENA
   timing func FF: worst hold +8.4 ps, u_cfg/set_width_m1[1]$_DFF_P_/QN to u_ctrl/frame_width_m1[1]$_DFFE_PP_/D
   timing shift SS: worst setup +411.6 ps, core_rst_n to u_queue/pix_ready$_SDFF_PP0_/D
   not read back: the netlist's timing at TT, and shift at FF
   VIEWS CHECK PASS (0 failed, 0 could not run)

Own checks
----------

After the ECO revision's layout, ``make signoff`` ran the project's own
checks. All passed but ``make eco-check-bad``:

- ``make xcheck``: ``xcheck: PASS, outputs known in 2453 core and 235 cfg
  cycles after power-up, core reset and register reset``.
- ``make crossing-check crossing-check-bad``: ``crossing: PASS, both
  handshakes across each reset, at 10 ns and at each bound``; the bad copy
  failed as it must, and each run past its bound failed.
- ``make scan-check`` on the three databases: ``scan: PASS, 8 chains, 14297
  of 14297`` (base), ``14353 of 14353`` (tie-break), ``14420 of 14420`` (ECO
  revision).
- ``make targets-check``: base utilization 55.1%, SLVT 13.1% of 68,009
  cells, ``core_clk`` insertion 328.6 ps and spread 119.3 ps at SS; the ECO
  revision 55.4%, 13.0% of 68,536, 329.0 ps and 119.8 ps. The bad case
  (35,273 cells swapped to SLVT) failed at 42.0%.
- ``make frozen-check``: 19 macros in place and 80,640 power-grid shapes
  unchanged from the base's route to its repair, from the repair to the
  tie-break step, and from there to the ECO revision; the moved-macro case
  failed.
- ``make cones-check cones-check-bad``: the 9,207 SAD registers' cones of
  the ECO revision equal the tie-break step's; the changed cone was found.
- ``make eco-check-bad`` **failed**. Its tie-break bad patch
  (``tests/cases/eco/tiebreak_bad``) was a copy of the step's patch from
  before the step's update enables got their inverter pair, and still had an
  ``update_n`` input that the current bindings leave undriven, so the build
  stopped on an error instead of reaching its simulation check::

     Warning: Wire eco_patch_top.\patch.update_n [4] is used but has no driver.
     TypeError: unsupported operand type(s) for +: 'int' and 'str'

  The check had not run since that change, because the ECO steps on c2's
  databases were run stage by stage. Commit 3c49e00 makes the bad patch the
  step's current patch with the one tie assignment changed. ``make
  eco-check-bad RUN=final`` with it, on run rel's databases, passed in 3
  minutes: the build rejected both bad patches (``simulation check, 14353
  registers, 18 differ``; the background-skip case 3 registers of
  ``u_mode.res_data``).

Release runs
------------

``signoff run signoff/<configuration>.toml --release -j 4`` from the
project's main checkout (commits 2f35e6e to 3c49e00, whose files equal
c5491cc's but for documents, run records and, from 3c49e00, the ECO build
check's bad patch, which no sign-off configuration names), where the lock check
compares the locked limits, on this run's databases, with
``runs/signoff.csv`` holding this run's recorded rows:

- base (``-D run=final-repair``), 20:15 to 21:20 beside the tie-break route:
  ``SIGNOFF PASS moonrise_me: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults`` (lock and record among the passed).
- tie-break (``-D run=final``), 22:24 to 23:28 beside the background-skip
  route: ``SIGNOFF PASS moonrise_me_tiebreak: 30 passed; not applicable:
  antenna, rebuilt, levels, faults``.
- ECO revision (``-D run=final``), 23:53 to 01:03 beside run rel2's base
  sign-off and the ECO views: ``SIGNOFF PASS moonrise_me_eco: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``.

Run rel2
--------

Release 1.0 needs one ``make signoff`` whose own checks all pass. Run rel2
(``runs/rel2/record.rst``) is ``make signoff RUN=final JOBS_BESIDE=8`` in a
fresh clone of 3c49e00 over this run's build folder. Every layout stage was
skipped on unchanged inputs, the three sign-off runs gave SIGNOFF PASS with
the same recorded figures as this run's, and every own check passed, with
exit status 0 after 1 hour 56 minutes. The databases of this run are those
of release 1.0.
