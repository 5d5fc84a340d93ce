Run c2: make signoff from a clean checkout, with the repair on the routed database
==================================================================================

Run c2 is one ``make signoff`` in a fresh clone of commit 36830a0, with an
empty build folder, at the flow's fixed count of 12 threads::

   git clone /work/main clean && cd clean
   make signoff JOBS=12

It built the frozen RTL from synthesis to GDS (run ``final``), extracted it
for sign-off, repaired it on the routed database (run ``final-repair``), ran
the whole ``signoff`` on the repaired database with ``--record``, and then our
own checks. It started at 20:06 and ended at 22:40, 2 hours 34 minutes, with
exit status 0:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis to GDS (``make -C flow all``), detailed routing 45 of them
     - 78
   * - sign-off's parasitics of the routed run
     - 4.5
   * - repair on the routed database, its route 41.5 of them
     - 46.5
   * - final report and GDS of the repaired run
     - 4.5
   * - whole ``signoff`` run
     - 15
   * - four-state, crossing, scan, floorplan and layout checks
     - 5

.. image:: layout.png

Verdict::

   SIGNOFF PASS moonrise_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock is not applicable in a clone outside the project's home, which has no
locked copy beside it. The project's own limits file equals the locked one
(``signoff lock`` in the working copy).

Flow
----

The register pins now sit over the register block. Global route used 18.8% of
the tracks, 31.0% on M2 and 30.5% on M3, with no overflow. The router
converged in seven passes (19,788, 1,887, 923, 20, 3, 3, 0), 41.5 minutes at
27.3 GB::

   Clock: 371 port registers on a tree of their own
   Clock: core_clk registers at slow from 357.5 to 466.0 ps
   Clock: port registers at slow, -15.4 to 4.0 ps from the mean
   Repair: 2263 hold buffers, 5 of them in front of SRAM inputs
   [INFO RSZ-0032] Inserted 146 hold buffers.          (global route)

Congestion at the end of the flow (the final report's map, red where tracks
are full, which is over the macros whose tracks are blocked):

.. image:: congestion.png

Repair on the routed database
-----------------------------

Sign-off's reading of the flow's own database missed hold at FF by 1.7 ps,
which is what the repair stage is for::

   Repair: before slow setup 28.1 ps, hold 17.4 ps
   Repair: before fast setup 279.2 ps, hold -1.7 ps
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   Repair: 67 cells added, 0 resized, 0 moved, 0 removed
   Repair: 134 nets with changed pins

The route from the guides converged in five passes (19,819, 1,896, 1,010, 26,
0), 41.5 minutes at 29.2 GB. The macros and the power grid are those of the
flow's database (``make frozen-check``: 19 macros in place, 80,640 power-grid
shapes unchanged; it was run after the clean run, from commit 24f3379, and
``make frozen-check-bad`` saw it fail on a moved macro).

Slack
-----

Sign-off, in ps. The setup worst at TT and FF is an input port path (the
``bits_count`` budget), and in shift it is the reset input.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +7.2
     - +16.2
   * - func
     - TT
     - +228.8
     - +14.3
   * - func
     - FF
     - +278.2
     - +8.4
   * - shift
     - SS
     - +411.6
     - +16.2
   * - shift
     - TT
     - +587.0
     - +14.3
   * - shift
     - FF
     - +673.4
     - +8.4

Worst paths (start, end, where the time goes):

* func SS setup, +7.2 ps: ``u_queue/head_slot[0]`` to the MV predictor's clock
  gate enable. 473 ps of clock, 708 ps of data in 15 stages. The largest stage
  is the hold buffer ``hold8500`` (HB4xp67, 113 ps) that the repair put on this
  path's shared net, then the flop (84 ps) and a placement buffer (81 ps) on
  the way from the queue at the west end to the MV predictor at the east end.
  Before the repair this path was not the worst, and the worst was +28.1 ps
  (``u_cfg/set_qp_base[5]`` to ``u_rate/admitted[16]``).
* func and shift SS hold, +16.2 ps, and TT hold, +14.3 ps:
  ``u_loader/in_data[127]`` to ``u_loader/write_data_odd[63]``, a flop, one
  AOI21 and the next flop inside the loader.
* func and shift FF hold, +8.4 ps: ``u_cfg/set_width_m1[1]`` to
  ``u_ctrl/frame_width_m1[1]``, four stages (flop, INVx1, AO21x1) from the
  staged settings to search control.
* func TT and FF setup, +228.8 and +278.2 ps: ``bits_count[18]`` to
  ``u_rate/in_count[18]``, through two hold buffers (59 and 53 ps at TT).
* shift setup, +411.6 ps at SS: ``core_rst_n`` through its placement buffers
  to ``u_queue/pix_ready``.

Other figures
-------------

* Port registers' clock: 14.6, 14.3 and 18.5 ps from the mean at SS, TT and FF
  (limit 50), none of 371 over.
* Clock slew at TT: 57.8 ps at ``u_loader/write_data_odd[46]`` (limit 60).
  It was 45.0 ps in r11. The route from the guides reroutes the clock nets too.
* IR drop: 1.78% on VDD, 1.46% on VSS (limit 2%).
* Routing: 0 router markers, 0 shorts, 0 opens. DRC deck: nothing outside the
  stock rules. LVS: pass.
* Power 190.6 mW (estimate: typical SRAM views only).
* Cells: 61,609 at synthesis, 68,009 routed. Final utilization 55.1%, SLVT
  13.1% (8,933 cells).
* Clock insertion 328.6 ps at SS, register spread 119.3 ps (own bound 150).
* Bench 12 runs, coverage 100% of lines and branches, mutants 28 of 30 and 19
  of 20, gate-level simulation 24 runs, equivalence pass.

Our own checks, in the same ``make signoff``: four-state pass, crossing check
pass and every run past its bound fails, scan shift pass (8 chains, 14,297 of
14,297 flops, 4,226 shift cycles), floorplan check pass, layout check pass,
and the SLVT-heavy copy fails the layout check (42.0%), as it must.

What this run did not settle
----------------------------

* The hold repair may spend setup slack down to zero, and one hold buffer took
  setup at SS from above +28 ps to +7.2 ps. The stage does not yet keep a setup
  margin.
* The route from the guides moves every wire. Clock slew at TT rose from 45.0
  to 57.8 ps, close to its limit, and the route took up to 1.6 ps of hold. A
  route that keeps the untouched nets' wires did not converge
  (``runs/r11-repair/record.rst``).
* Five hold buffers of the tree stage sit in front of SRAM inputs (none in
  r11).
