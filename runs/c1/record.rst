Run c1: make signoff from a clean checkout
==========================================

Run c1 is ``make signoff`` run as one command in a fresh clone of commit
a24af33, with ``build/`` empty::

   make signoff RUN=final NUM_CORES=12 JOBS=12

It rebuilt the frozen RTL from synthesis to GDS, ran ``signoff`` whole and then
our own checks, in 1 hour 33 minutes of wall time, with a peak of 28.2 GB. The
flow's scripts were those of run r6, and every stage up to global route gave
the same figures as r6 (61,609 cells at synthesis, 2,845 hold buffers after
the tree and 110 at global route, no overflow). The difference is the
detailed route, which was allowed to converge this time.

.. image:: layout.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min:s)
   * - synthesis
     - 3:05
   * - floorplan, macros, taps, grid
     - 1:22
   * - global placement, resizing, detailed placement
     - 6:56
   * - clock tree, scan stitch, repair
     - 3:33
   * - global route and repair
     - 6:00
   * - detailed route
     - 42:25
   * - fill, merge, final report
     - 3:43
   * - ``signoff run`` whole (12 jobs)
     - about 16
   * - own checks (four-state, crossing, scan, layout targets)
     - about 5

Detailed routing
----------------

The router needed five passes after the first. Pass 2 ended where run r6 was
cut, and the third optimization pass cleared almost all of it::

   [INFO DRT-0199]   Number of violations = 19029.   (pass 0)
   [INFO DRT-0199]   Number of violations = 948.     (pass 2)
   [INFO DRT-0199]   Number of violations = 13.      (pass 3)
   [INFO DRT-0199]   Number of violations = 2.       (pass 4)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:57:00, elapsed time = 00:38:52, memory = 23770.09 (MB), peak = 27576.86 (MB)

Sign-off
--------

``signoff run`` judged the routed database with no router marker, no deck
marker outside the 18 rules that stock blocks break too (38,515 markers there,
not judged), and no open or short in the traced GDS. Its slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +59.3
     - +12.7
   * - func
     - TT
     - +213.0
     - +11.4
   * - func
     - FF
     - +261.0
     - +0.9
   * - shift
     - SS
     - +424.0
     - +12.7
   * - shift
     - TT
     - +588.1
     - +11.4
   * - shift
     - FF
     - +674.7
     - +0.9

The verdict was SIGNOFF FAIL. Passed: placement, size, structure, grid,
design, coverage, bench, equivalence, parasitics, slack, corners, crossings,
macros, power, constrained, exceptions, sdc, gate-level simulation (24 runs),
mutants, rtl and goals. Not applicable in the clone: lock (no locked copy
beside it), frozen, antenna (ASAP7 has no antenna rules), rebuilt, levels and
faults. What failed:

::

   FAIL  lvs     fail pending/shorts: nothing fails under the pending row moonrise_me:lvs:shorts: remove the row
   FAIL  drc     fail pending/rule/*: nothing fails under the pending row moonrise_me:drc:rule/*: remove the row
   FAIL  routing fail pending/*: nothing fails under the pending row moonrise_me:routing: remove the row
   FAIL  record  fail excepted_endpoints: 2178, recorded as 844 (within 0.02)
                 fail exceptions: 20, recorded as 18 (within 0.02)
                 fail hold_slack_ns: 0.000903, recorded as -0.12752 (within 0.02)

The first three are pending rows that r6's cut route needed and this run does
not. The record check compares with ``runs/signoff.csv``, which was written
by r6's run before the shift SDC timed the reset pins as asynchronous inputs
(two more exceptions, and the shift hold miss of -127.5 ps gone). The
pending items were still open, each with the same figure as in r6:

::

   OPEN  electrical  slew/func/SS: u_cfg_reset_sync/_10_/A 0.3321 ns (at most 0.32); slew/shift/SS the same
                     port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[1], ...
   OPEN  clocks      port_skew/func/SS/core_clk: 0.083596 ns (at most 0.05), u_loader/in_data[94]$_DFF_P_/CLK at 0.4478, mean 0.3642; 371 of 371 port registers over
                     port_skew/func/TT/core_clk: 0.059591 ns (at most 0.05); 191 of 371 port registers over
                     slew/func/TT: 74.103 ps (at most 60), u_loader/write_address_odd[3]$_DFF_P_/CLK; 4 of 14297 pins over
   OPEN  ir          drop/VDD: 3.2007 % (at most 2), 22.4 mV at u_win_p/g_bank[4].u_ram/u_macro
                     drop/VSS: 2.9586 % (at most 2), 20.7 mV at the same macro

The slew at ``u_cfg_reset_sync/_10_/A`` is on the ``test_mode`` net, not on
``cfg_rst_n`` as r6's record said: that port is held by case analysis, so the
flow's port buffering skipped it, and its one pin drives the reset
synchronizers at both the south and the north edge.

Own checks
----------

All passed, after the sign-off run::

   xcheck: PASS, outputs known in 2453 core and 235 cfg cycles after power-up, core reset and register reset
   crossing: PASS, settings handshake across each reset      (and FAIL on the broken copy, as it must)
   scan: PASS, 8 chains, 14297 of 14297 scan flops on the chains, 4226 shift cycles, 38 s
   ok   final utilization 55.3% (15944 um2 on 28830 um2)
   ok   SLVT share 13.1% (8948 of 68557 cells)
   ok   core_clk insertion delay 338.7 ps at SS (mean of 13893 registers)
   ok   core_clk register arrival spread 140.9 ps at SS
   FAIL SLVT share 42.0% of 68557 cells, over 28%            (the deliberately bad copy, as it must)

``make signoff`` exited with status 2, because the sign-off run failed. The
pending rows for routing, shorts and deck rules were removed after this run,
and the other fixes went into run r8.
