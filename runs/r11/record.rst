Run r11: the port registers on a tree of their own, to GDS and a whole sign-off run
=====================================================================================

Run r11 is the frozen RTL with the flow of run r8 plus the port tree tried in
run r10. The per-leaf port buffers of r8 are gone. The flow ran from
synthesis to GDS at 12 threads, and ``signoff`` judged it whole::

   make -C flow all RUN=r11 NUM_CORES=12
   signoff run signoff/moonrise_me.toml -D run=r11 -j 12 --record --out build/signoff/moonrise_me
   make scan-check targets-check RUN=r11
   make targets-check-bad RUN=r11

.. image:: layout.png

Flow
----

The flow took 73 minutes, 45 of them in detailed routing, which converged in
six passes (19,655 violations after the first, 0 after the last). Global
route used 19.2% of the tracks with no overflow and needed no setup repair.

::

   Clock: 371 port registers on a tree of their own
   Clock: 35 registers on 15 far leaves moved to buffers beside them
   Clock: core_clk registers at slow from 340.4 to 472.1 ps
   Clock: port registers at slow, -15.1 to 23.0 ps from the mean
   Clock: port registers at fast, -6.8 to 24.7 ps from the mean
   Repair: 2157 hold buffers, 0 of them in front of SRAM inputs
   [INFO RSZ-0032] Inserted 106 hold buffers.          (global route)
   [INFO DRT-0267] cpu time = 07:26:15, elapsed time = 00:41:47, memory = 24295.71 (MB), peak = 27963.80 (MB)

Sign-off
--------

The first whole run, with r8's pending list, found every check passing, and
failed only on the pending rows for port skew and hold, which nothing failed
under any more::

   FAIL  slack   fail pending/hold/*: nothing fails under the pending row moonrise_me:slack:hold/*: remove the row
   FAIL  clocks  fail pending/port_skew/*: nothing fails under the pending row moonrise_me:clocks:port_skew/*: remove the row
   SIGNOFF FAIL moonrise_me (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own clock-spread check passed too, so ``signoff/pending`` was removed and
the whole run was made again (see the end of this record). Slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +63.8
     - +19.9
   * - func
     - TT
     - +235.1
     - +9.6
   * - func
     - FF
     - +281.3
     - +2.1
   * - shift
     - SS
     - +387.9
     - +19.9
   * - shift
     - TT
     - +565.8
     - +9.6
   * - shift
     - FF
     - +643.9
     - +2.1

::

   port_skew/func/SS/core_clk: 0.024414 ns (at most 0.05), u_loader/in_data[6]$_DFF_P_/CLK at 0.3785, mean 0.3541; 0 of 371 port registers over
   port_skew/func/TT/core_clk: 0.026109 ns (at most 0.05); 0 of 371 port registers over
   port_skew/func/FF/core_clk: 0.026465 ns (at most 0.05); 0 of 371 port registers over
   slew/func/TT: 44.994 ps (at most 60), u_sad/g_column[5].u_column/lower_q[0][27]$_DFF_P_/CLK; 0 of 14297 pins over

.. list-table:: r8 and r11
   :header-rows: 1

   * - Figure
     - r8
     - r11
   * - Setup WNS, func SS (ps)
     - +1.1
     - +63.8
   * - Hold WNS, FF (ps)
     - -0.35
     - +2.1
   * - Port registers, worst at SS / TT / FF (ps, limit 50)
     - 110 / 81 / 64
     - 24.4 / 26.1 / 26.5
   * - Register arrival spread at SS (own bound 150 ps)
     - 156.2
     - 130.2
   * - Insertion delay at SS (ps)
     - 337.7
     - 327.8
   * - Hold buffers
     - 2,977
     - 2,263
   * - Cells placed, utilization
     - 68,672, 55.4%
     - 67,943, 55.1%
   * - IR drop (limit 2%)
     - 1.70%
     - 1.77%
   * - Clock slew at TT (ps, limit 60)
     - 45.6
     - 45.0
   * - Power (estimate, typical SRAM views)
     - 191.2 mW
     - 190.9 mW

The port registers now capture near the mean through a tree that the tree
builder balanced against the gated trees, so the paths into the output
registers got back the setup that r8 took from them (``res_ready`` into the
result register's enable was +1.1 ps in r8). The register spread fell because
the free-running tree lost the 371 registers at the die's edges that set its
latest arrivals.

Own checks
----------

::

   scan: PASS, 8 chains, 14297 of 14297 scan flops on the chains, 4226 shift cycles, 58 s
   check_floorplan: pass
   ok   final utilization 55.1% (15884 um2 on 28830 um2)
   ok   SLVT share 13.2% (8958 of 67943 cells)
   ok   core_clk insertion delay 327.8 ps at SS (mean of 13893 registers)
   ok   core_clk register arrival spread 130.2 ps at SS

``make targets-check-bad RUN=r11`` failed on its SLVT-heavy copy, as it must.
``make views RUN=r11`` built the hand-off views in 8 minutes.

The second whole run, with no pending list, gave the same figures (only the
RTL simulation time differed) and ended::

   PASS  clocks       16 of 16 items passed, 703 s
   PASS  slack        36 of 36 items passed, 199 s
   SIGNOFF PASS moonrise_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures.
