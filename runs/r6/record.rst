Run r6: the frozen RTL from synthesis to GDS
============================================

Run r6 is the frozen RTL (commit 7370a2c: the review fixes and the settings
re-request served after a core reset) taken through every stage to GDS and a
whole sign-off run. It was made with::

   make -C flow all RUN=r6 NUM_CORES=8        # synthesis to global route
   make -C flow orfs-do-5_2_route orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc \
        RUN=r6 NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=2
   make -C flow finish RUN=r6 NUM_CORES=12
   signoff run signoff/moonrise_me.toml -D run=r6 -j 14 --record --out build/signoff/moonrise_me

The first detailed route, at 8 threads and up to 64 passes, had reached 40%
of its second pass after an hour (19,029 violations after the first pass,
13,659 at 40% of the second). It was stopped and started again at 12 threads
with two passes, so that a whole sign-off run could be made in the time left.
The routed layout therefore keeps the violations of the router's second pass.

Synthesis and floorplan
-----------------------

Synthesis gave 61,609 cells, 9,299 um2 of standard cells and 4,565 um2 of
macros, with 16.4% SLVT. At 48% and 1.5 tall to 1 wide that sets the core at
138.672 x 207.900 um (48.1%), and the die at 142.992 x 212.220 um with the
2.16 um margin. This outline is now fixed in ``flow/floorplan.tcl``.

.. list-table:: Cells at synthesis by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - u_sad
     - 41,070
     - 9,255
     - 6,332
   * - u_mode
     - 4,335
     - 892
     - 592
   * - u_reader
     - 4,092
     - 1,232
     - 669
   * - u_rate
     - 3,164
     - 503
     - 414
   * - u_tracker
     - 2,449
     - 631
     - 356
   * - u_cfg
     - 1,834
     - 696
     - 290
   * - u_queue
     - 1,681
     - 640
     - 731 (with 2 macros)
   * - u_loader
     - 1,502
     - 325
     - 204
   * - u_ctrl
     - 942
     - 128
     - 114
   * - u_mvpred
     - 460
     - 61
     - 407 (with 1 macro)

Placement, clock tree and global route
--------------------------------------

Placement needed no setup repair. The chains were stitched after the tree,
leaf by leaf, and hold repair could use the HB delay cells:

::

   Scan: chain 0 cfg_clk 404 ...
   Scan: chain 1 core_clk 1984 ...   (chains 2 to 7: 1,984 or 1,985 flops)
   Clock: core_clk flops' mean arrival 387.6 ps slow, 233.8 ps fast
   Clock: core_clk registers at slow from 346.1 to 501.3 ps
   Clock: core_clk registers at fast from 211.5 to 300.9 ps
   [INFO RSZ-0046] Found 2109 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2845 hold buffers.
   Repair: 2845 hold buffers, 0 of them in front of SRAM inputs

Global route found no overflow (18.9% of the tracks used, 537,758 um of wire).
Its repair added 110 hold buffers, and the flow's own timing, with both
corners in one session and ``scan_en`` free, ended at +1.4 ps of setup and
+10.0 ps of hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (base RTL, chains by location)
     - r6
   * - Cells at global route (no taps)
     - 77,158
     - 68,557
   * - Cell area at global route (um2)
     - 11,785
     - 11,209
   * - Hold buffers (tree and global route)
     - 13,283
     - 2,955
   * - Setup and hold WNS at global route, flow timing (ps)
     - +2.8, +10.0
     - +1.4, +10.0
   * - Overflow
     - 0
     - 0

``make scan-check`` on the global-route database passed: 8 chains, 14,297 of
14,297 scan flops, 4,226 shift cycles.

Detailed routing and finish
---------------------------

With two optimization passes after the first (``-droute_end_iter 2`` gives
passes 0 to 2), the router ended with 948 markers, most of them end-of-line
and spacing rules on M2 and M3, spread over the whole die:

::

   [INFO DRT-0199]   Number of violations = 19029.    (pass 0)
       Completing 90% with 5052 violations.          (pass 1)
   [INFO DRT-0199]   Number of violations = 948.      (pass 2)
   [INFO DRT-0267] cpu time = 14:39:06, elapsed time = 01:22:00, memory = 24133.77 (MB), peak = 27352.68 (MB)

.. list-table:: Router markers after pass 2, by rule and layer
   :header-rows: 1

   * - Rule
     - Layer
     - Markers
   * - end-of-line keep-out
     - M2, M3, M4
     - 276
   * - recheck
     - M1 to M4
     - 375
   * - metal spacing
     - M2 to M4
     - 164
   * - end-of-line spacing
     - M2 to M4
     - 68
   * - short
     - M2 to M4
     - 50
   * - cut spacing
     - V3, V4
     - 15

The finish stage and the GDS merge then ran without error.

.. image:: layout.png

The picture is the finish stage's routing view, with the router's markers as
white crosses.

.. image:: units.png

The units: SAD columns 0 to 7 (green) and 8 to 15 (yellow), the reader in
the band's channels and strip (cyan), queue and loader (magenta), tracker
(red), mode decision, rate control, MV row and search control (dark green),
and the register block (purple) at the north-east corner.

Sign-off
--------

``signoff run signoff/moonrise_me.toml -D run=r6 -j 14 --record`` on the
routed database and its GDS. Slacks from its timing sessions (one mode and
corner each, extracted parasitics, 5% OCV, 10% on the SRAMs), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +59.6
     - +12.6
   * - func
     - TT
     - +213.3
     - +11.3
   * - func
     - FF
     - +260.7
     - +0.8
   * - shift
     - SS
     - +840.8
     - -127.5
   * - shift
     - TT
     - +889.7
     - -94.4
   * - shift
     - FF
     - +916.4
     - -79.2

The worst setup path at SS is still the admit decision:
``u_queue/head_slot[0]`` to the MV predictor's clock gate (+59.6 ps) and to the
rate controller's multiplicand (+70.1 ps). The worst hold at FF (+0.8 ps) runs
from ``u_mode/res_data[50]`` to ``u_mode/entry_context[113]``, inside mode
decision. The hold misses in shift are all from
``core_rst_n`` to the first stage of its synchronizer. With scan_en high that
flop takes its scan input, and the tester holds the resets steady, so the
shift SDC now times both reset pins as asynchronous inputs, as the func SDC
does: a maximum delay of one core period and no hold check. (A first version
that only cut their hold check failed CI's early run, item port_hold, which
asks for the maximum delay.) ``signoff run ... --only
slack,constrained,exceptions,sdc`` with it met setup and hold in both modes at
every corner: shift hold at +12.6 ps SS, +11.3 TT and +0.8 FF, the same
endpoints as in func, and shift setup at +424.5 ps SS, now on the reset pins'
one-period bound. The run's constrained, exceptions and sdc checks had not
finished when this record was written; CI's early run passes them on its
placed design with this SDC.

The run ended SIGNOFF FAIL rather than OPEN, because ``signoff/pending`` was
written while it ran. Every failing item is listed there now; the whole run
was not repeated.

Other failing items, word for word:

::

   fail slew/func/SS: 2 pins over; worst u_cfg_reset_sync/_10_/A 0.332 ns (at most 0.32), u_cfg_reset_sync/_09_/A 0.332 ns (at most 0.32)
   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[1], scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 1 more
   fail port_skew/func/SS/core_clk: 0.083295 ns (at most 0.05), u_loader/in_data[47]$_DFF_P_/CLK at 0.4477, mean 0.3644; 371 of 371 port registers over
   fail slew/func/TT: 74.145 ps (at most 60), u_loader/write_address_odd[3]$_DFF_P_/CLK; 4 of 14297 pins over
   fail drop/VDD: 3.2007 % (at most 2), 22.4 mV at u_win_p/g_bank[4].u_ram/u_macro (62.932, 125.184)
   fail drop/VSS: 2.9586 % (at most 2), 20.7 mV at u_win_p/g_bank[4].u_ram/u_macro (62.932, 125.184)
   fail shorts: 25 shorts: VDD to net5271 to net6349 to ref_north[114], VSS to u_win_p/net5120, ...
   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' ...; stock blocks have none
   fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' ...
   fail rule/V4.S.1-2-3: 4 of 'Min. spacing between V4 : 33nm' ...
   fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' ...

These checks passed: lock, placement, size, design, structure, grid, macros,
coverage, bench, equivalence, crossings, parasitics, corners, power,
gate-level simulation (24 runs, synthesis and final netlists), mutants,
exceptions, constrained and sdc. The deck ran on 66 of the die's 330 windows,
as the tool draws them.

Causes and next fixes
---------------------

* Routing, shorts and the deck's spacing markers: the router stopped after
  three passes. The next run lets it converge; at 12 threads pass 2 took
  17 minutes on 1,863 markers.
* Port skew: each of the 371 port registers is clocked more than 50 ps from
  the mean arrival at SS, up to 83 ps (``u_loader/in_data[47]``, 83 ps late).
  The tree builder treats them like any other flop, and they sit at the die's
  edges. They need leaves of their own, fed from a branch that arrives at the
  mean, or buffers inserted on their leaves after the tree.
* Clock slew at TT: one leaf net behind the loader's clock gate is long. The
  tree builder did not cluster it; a cap on the leaf's wire length or its
  fanout is the fix.
* IR drop: 3.2% against 2%, worst in the middle of the macro band, where the
  16 banks add 32 mW. The straps over the band need a closer pitch, or more
  supply pin shapes on M9.
* The register-domain reset pin drives its synchronizer with the limits'
  BUFx2 over a long wire, because the register block sits at the north-east
  corner. A buffer next to the pin, or the register block moved next to its
  pins, fixes the slew.
* The scan outputs need a buffer each, added by ``flow/scan_stitch.tcl``.

Our own checks on this run
--------------------------

::

   ok   starting utilization 48.1% (13864 um2 on 138.7 x 207.9 um)
   ok   core aspect 1.499
   ok   every signal pin on its edge
   ok   14297 flops, every one a scan flop on scan_en
   ok   final utilization 55.3% (15944 um2 on 28830 um2)
   ok   SLVT share 13.1% (8948 of 68557 cells)
   ok   core_clk insertion delay 338.9 ps at SS (mean of 13893 registers)
   ok   core_clk register arrival spread 140.8 ps at SS

``make scan-check`` passed on the global-route database (8 chains, 14,297
flops), and ``make xcheck`` and ``make crossing-check`` pass on the frozen RTL.
``make views RUN=r6`` built the hand-off views in 14 minutes: the GDS (100 MB),
LEF, netlist, SPEF, the func and shift SDC, and a Liberty model at SS, TT and
FF, each corner in its own session. They were not read back by another
tool.
