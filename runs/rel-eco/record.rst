Run rel-eco: the background-skip step of run rel, the ECO revision
==================================================================

The background-skip step of run rel (``runs/rel/record.rst``): ``make
signoff RUN=final`` in a fresh clone of commit c5491cc ran ``make -C flow
eco-edit RUN=final ECO=background_skip`` on the tie-break database that the
same run had just made (``final-tiebreak``, run rel-tiebreak), and wrote
``final-eco``, the ECO revision. The stage ran from 21:12 to 23:10 UTC on
2026-12-21 (1 hour 58 minutes) at the flow's 12 threads, beside the tie-break
step's sign-off run and later its release run (4 jobs each). The scripts are
those of c5491cc, which made run c2-eco-4 on c2's databases; this run starts
from a tie-break database laid out anew.

.. image:: eco_cells.png

The picture (``make -C flow eco-picture RUN=final ECO=background_skip``)
shows the 67 new flops in red and the 161 patch cells in green, in the
register block at the north-east corner and in mode decision at the east end.

The edit
--------

The edit equals c2-eco-4's: 67 new registers (the threshold field, its
snapshot, staged and per-frame copies, the compare at the background capture
and each result entry's skip bit), the cost multiplexer's mode selects taken
over, 228 cells::

   eco_build: 67 registers added, 0 removed, 2 renamed
   eco_build: simulation check, 14420 registers, 0 differ, 0 absent
   ECO: 228 cells added, 67 of them flops
   ECO: 67 new flops on 20 scan enable nets

Repair and route
----------------

::

   Repair: before slow setup 4.5 ps, hold 16.1 ps
   Repair: before fast setup 278.6 ps, hold 5.6 ps
   Repair: edited slow setup 4.5 ps, hold -76.8 ps
   Repair: edited fast setup 278.5 ps, hold -59.0 ps
   Repair: hold repair keeps off 16 nets
   [INFO RSZ-0046] Found 25 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   Repair: 267 cells added, 0 resized, 0 moved, 0 removed
   Repair: 428 nets with changed pins

The "before" slacks are rel-tiebreak's sign-off. The route from the guides
converged in seven passes (20,154, 1,942, 1,102, 10, 2, 2, 0 violations),
1 hour 31 minutes at a peak of 29.6 GB (c2-eco-4: six passes, 56.8 minutes on
the faster machine)::

   [INFO DRT-0267] cpu time = 15:22:32, elapsed time = 01:31:15, memory = 25986.77 (MB), peak = 29642.77 (MB)
   eco_build: simulation check, 14420 registers, 0 differ, 0 absent

Own checks of run rel on this database, all passing::

   ok   final utilization 55.4% (15979 um2 on 28830 um2)
   ok   SLVT share 13.0% (8933 of 68536 cells)
   ok   core_clk insertion delay 329.0 ps at SS (mean of 13984 registers)
   ok   core_clk register arrival spread 119.8 ps at SS
   scan: PASS, 8 chains, 14420 of 14420 scan flops on the chains, 4376 shift cycles, 61 s
   ok   19 macros in place
   ok   80640 power grid shapes unchanged
   check_frozen: PASS
   cones: PASS, 9207 registers matching u_sad\..*, 0 cones differ, 0 missing from the start

Sign-off
--------

``signoff run signoff/moonrise_me_eco.toml -D run=final -j 8 --record`` ran
from 23:10 to 23:50, beside run rel's own checks::

   SIGNOFF PASS moonrise_me_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - rel-eco (this run)
     - c2-eco-4
   * - setup func SS, TT, FF (ps)
     - +5.1, +229.4, +278.1
     - +8.5, +225.3, +277.9
   * - hold func SS, TT, FF (ps)
     - +15.9, +13.2, +4.0
     - +16.1, +12.4, +3.0
   * - setup shift SS (ps)
     - +417.2
     - +414.4
   * - clock slew at TT (ps)
     - 57.4
     - 57.0
   * - cells added, resized, moved (the step)
     - 267, 0, 0
     - 269, 0, 0
   * - placed cells, utilization
     - 68,536, 55.4%
     - 68,538, 55.4%
   * - wire, router violations
     - 419,468 um, 0
     - 419,500 um, 0
   * - power (estimate), IR drop
     - 190.8 mW, 1.78%
     - 190.8 mW, 1.78%
   * - bench, coverage, mutants
     - 1,683 cycles; 100%, 100%; 28 of 30, 19 of 20
     - the same

The c2-eco-4 column is its record and its row in ``runs/signoff.csv`` before
this run replaced it.

Worst paths and hand-off views
------------------------------

``make views RUN=final-eco VIEWS=build/views/eco`` (11 minutes 45 seconds,
beside run rel2's base sign-off and this configuration's release run) and
``make views-check RUN=final-eco VIEWS=build/views/eco`` against this run's
sign-off report (3 minutes 22 seconds) gave the worst paths and read every
view back::

   database: the sign-off report is for the same database (0ce0834c3cef)
   models: the same arcs at SS, TT and FF
   timing func SS: worst setup +5.1 ps, u_queue/head_slot[0]$_SDFFE_PP0P_/QN to u_mvpred/u_clock_gate/u_icg/ENA
   timing func SS: worst hold +15.9 ps, u_rate/in_first$_DFF_P_/QN to u_rate/count_first$_DFF_P_/D
   timing func FF: worst hold +4.0 ps, u_cfg/cfg_wdata_q[30]$_DFF_P_/QN to u_cfg/bg_skip_threshold[14]$_SDFF_PP0_/D
   timing shift SS: worst setup +417.2 ps, core_rst_n to u_queue/pix_ready$_SDFF_PP0_/D
   not read back: the netlist's timing at TT, and shift at FF
   VIEWS CHECK PASS (0 failed, 0 could not run)

The worst setup path at SS is a base path, as in c2-eco-4; the worst hold
path at FF is the register port's write data into the new threshold field,
also as in c2-eco-4 (+3.0 ps there).
