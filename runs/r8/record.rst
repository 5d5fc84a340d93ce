Run r8: clock-tree, port-buffer and power-grid fixes, to GDS and a whole sign-off run
=======================================================================================

Run r8 is the frozen RTL with the flow of commit 7af9ac4, from synthesis to
GDS at 8 threads, judged by a whole sign-off run on the working tree of commit
aca8954 (the bench with step ``wide``, and ``signoff/pending`` as run c1 left
it)::

   make -C flow all RUN=r8 NUM_CORES=8
   signoff run signoff/moonrise_me.toml -D run=r8 -j 12 --record --out build/signoff/moonrise_me
   make scan-check targets-check targets-check-bad RUN=r8

Against c1 it has the port registers and far registers on clock buffers of
their own, a buffer in front of every scan output, buffers on ``test_mode``
(all from run r7), and the denser power grid: M7 straps at 5.4 um and M8 and
M9 at 10.8 um, in place of 10.8 and 21.6. That grid, tried first on c1's
routed database by rebuilding it there and running ``signoff --only
power,ir``, dropped 1.55% against c1's 3.20%.

.. image:: layout.png

Flow
----

The flow took 1 hour 38 minutes, 65 minutes of it in detailed routing, which
converged in six passes::

   Clock: 33 registers on 13 far leaves moved to buffers beside them
   Clock: 371 port registers on 40 buffers at slow, -37.1 to 40.2 ps from the mean
   Clock: 371 port registers on 40 buffers at fast, -27.6 to 20.0 ps from the mean
   Repair: 2839 hold buffers, 0 of them in front of SRAM inputs
   [INFO DRT-0199]   Number of violations = 19481.    (pass 0)
   [INFO DRT-0199]   Number of violations = 999.      (pass 2)
   [INFO DRT-0199]   Number of violations = 25.       (pass 3)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 07:24:28, elapsed time = 00:59:41, memory = 23998.55 (MB), peak = 26874.05 (MB)

Global route used 19.3% of the tracks with no overflow (M7 has 12% fewer
tracks under the new straps and uses 4.8% of them), and its repair added 138
hold buffers.

Sign-off
--------

Slacks from the sign-off run, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +1.1
     - +17.8
   * - func
     - TT
     - +170.0
     - +8.6
   * - func
     - FF
     - +250.5
     - -0.35
   * - shift
     - SS
     - +386.4
     - +17.8
   * - shift
     - TT
     - +565.2
     - +8.6
   * - shift
     - FF
     - +642.3
     - -0.35

The verdict was SIGNOFF FAIL, on one hold endpoint that was not yet listed.
Every other check passed (lock, placement, size, structure, grid, design,
crossings, equivalence, parasitics, electrical, macros, corners, coverage,
bench, lvs, power, ir, exceptions, constrained, sdc, routing, gate-level
simulation with 24 runs, drc, rtl, mutants and goals) except clocks, which
was open on its pending row::

   FAIL  slack   hold/func/FF: -0.000349 ns (at least 0), u_sad/g_column[10].u_column/ref_q[4]$_DFF_P_/QN to u_reader/aligned_q[201]$_DFF_P_/SI; 1 of 29970 endpoints miss
                 hold/shift/FF: the same path
   OPEN  clocks  port_skew/func/SS/core_clk: 0.11028 ns (at most 0.05), u_loader/fetch_ready$_SDFF_PP0_/CLK at 0.4737, mean 0.3634; 165 of 371 port registers over
                 port_skew/func/TT/core_clk: 0.08058 ns (at most 0.05); 12 of 371 port registers over
                 port_skew/func/FF/core_clk: 0.063934 ns (at most 0.05); 1 of 371 port registers over

.. list-table:: c1 and r8
   :header-rows: 1

   * - Figure
     - c1
     - r8
   * - Setup WNS, func SS (ps)
     - +59.3
     - +1.1
   * - Hold WNS, FF (ps)
     - +0.9
     - -0.35
   * - Port registers over 50 ps, SS / TT / FF
     - 371 / 191 / 0 (worst 84 ps)
     - 165 / 12 / 1 (worst 110 ps)
   * - Clock slew at TT (ps, limit 60)
     - 74.1
     - 45.6
   * - ``test_mode`` slew at the north synchronizer (ns, limit 0.32)
     - 0.332
     - within the limit
   * - Scan outputs without a buffer
     - 6
     - 0
   * - IR drop (limit 2%)
     - 3.20%
     - 1.70%
   * - Hold buffers
     - 2,955
     - 2,977
   * - Cells placed, utilization
     - 68,557, 55.3%
     - 68,672, 55.4%
   * - Power (estimate, typical SRAM views)
     - 190.7 mW
     - 191.2 mW
   * - Insertion delay, register spread at SS (own check)
     - 338.7 ps, 140.9 ps
     - 337.7 ps, 156.2 ps

Causes
------

The port registers now sit on 40 buffers of their own, but each buffer hangs
on an upper branch of the free-running tree, and those branches took the
load. In c1 the branch ``clkbuf_3_4_0_core_clk_regs`` drove 2 buffers. In r8
it drives 13 loads (51 fF), and the buffer that clocks ``fetch_ready`` alone
sees 86 ps from that branch, most of it wire:

::

   13   51.2   67.7   56.7  419.0 ^ clkbuf_3_4_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
    1    0.5   16.3   86.2  505.2 ^ port_clock_buffer_17/Y (BUFx12_ASAP7_75t_L)
                16.3    0.0  505.2 ^ u_loader/fetch_ready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The flow chose the branches and printed the port registers' spread (-37.1
to +40.2 ps) before the SRAM buffers were hung on the same upper branches.
Measured on r8's tree database with the same placement estimate once every
buffer was in, ``fetch_ready`` was +103 ps from the mean, close to sign-off's
+110 ps. A trial from r8's placement (run r9, clock tree only) that balanced
the port registers after the SRAM buffers ended at +1.1 to +89.0 ps at slow,
with 3,942 hold buffers, 175 of them at SRAM inputs: one level of the tree
moves a group by 50 ps or more, and the groups swung between levels. That
change was not kept. The same added load made the
registers' spread 156.2 ps, over our own 150 ps bound. A port tree of its
own, built by the tree builder for the port registers alone and tapped once
at the branch that brings it to the mean, would keep the upper branches as
they were and leave one knob to set. That is the next change.

The port registers now capture at the mean instead of about 80 ps after it,
so paths into the output registers lost that much setup. The worst is
``res_ready`` into ``u_mode/res_data[7]`` (+1.1 ps at SS), the path through
the result register's load enable that is already listed as open.

The hold miss of 0.35 ps is one scan path at FF, from a SAD column's
``ref_q[4]`` to the reader's ``aligned_q[201]``. The flow repaired hold with
a 10 ps margin on its own parasitics, and extraction took 10.35 ps of it.
A delay cell placed by ECO on the routed database is the fix.

Own checks
----------

::

   scan: PASS, 8 chains, 14297 of 14297 scan flops on the chains, 4226 shift cycles, 47 s
   check_floorplan: pass
   ok   final utilization 55.4% (15960 um2 on 28830 um2)
   ok   SLVT share 13.1% (8973 of 68672 cells)
   ok   core_clk insertion delay 337.7 ps at SS (mean of 13893 registers)
   FAIL core_clk register arrival spread 156.2 ps at SS, over 150 ps

``make targets-check-bad RUN=r8`` failed on its SLVT-heavy copy, as it must.
``runs/signoff.csv`` holds this run's figures (``--record``). ``make views
RUN=r8`` then built the hand-off views in 8 minutes, each Liberty corner in a
session of its own.

A hold fix on the routed database (delay cells from ``repair_timing -hold``
on extracted parasitics, then an incremental global and detailed route) was
tried on r8 and stopped. It added 3 hold buffers and destroyed the wires of
the 6 nets they touched, but the detailed router then reported 745,060
violations at 30% of its first pass, after 0 at 20%, and used 29 GB. The
script was not committed. The 0.35 ps miss stays listed.
