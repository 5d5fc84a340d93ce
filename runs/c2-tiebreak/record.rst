Run c2-tiebreak: the equal-cost tie-break on c2's routed database
=================================================================

The tie-break step (``make -C flow eco RUN=final ECO=tiebreak``) starts from
the signed-off base database of run c2 (``final-repair``) and writes
``final-tiebreak``. Its patched RTL was synthesized as the reference netlist
(``eco-synth``), sign-off extracted the start database, ``scripts/eco_build.py``
built the edit, and the repair stage applied it, repaired timing and routed the
design again (``eco-route``), at the flow's 12 threads. The edit, the scripts
and the patch are those of commit 358c849. The repair stage reads the
constraints again after an edit since the commit that adds this record; this
run predates that change, and its edit adds no register that the constraints
collect by name (the background-skip step does).

.. image:: eco_cells.png

The picture shows where the step's cells went: the 56 new flops in red and the
202 patch cells in green, all in the tracker at the east end of the band
(``make -C flow eco-picture ECO=tiebreak``). The routed layout and the
congestion map of the final report are ``layout.png`` and ``congestion.png``.

The edit
--------

``scripts/eco_build.py`` found the 56 new registers of the patched RTL
(``t2_distance``, ``t3_distance``, ``t4_distance``, ``best_distance`` and
``part_distance``), bound the patch's ports by function and replaced one net
in each compare loop, the borrow out of the loop's bit 7
(``u_tracker/_1649_``, ``_1732_``, ``_1787_``, ``_1837_``, ``_1887_``). Its
simulation check passed on the edit and again on the routed netlist::

   eco_build: 56 registers added, 0 removed, 1 renamed
   eco_build: simulation check, 14353 registers, 0 differ, 0 absent
   ECO: 258 cells added, 56 of them flops
   ECO: 56 flops on u_tracker/tracker_clk/0 spliced into the scan chain after
        u_tracker/part_vector\[14\]$_DFFE_PP_, before u_tracker/part_vector\[36\]$_DFFE_PP_

The 202 patch cells are 45 XNOR2 and 5 XOR2 for the low cost bits and the
distance compares, 34 MAJ for the compares and the adder, 35 AOI22 that keep
the distances, 36 inverters (the pipeline, the candidate's distance and the
update enables' pairs) and 47 other gates. The new flops sit on 14 leaves of
the tracker's tree, at most four a leaf, the farthest 24.4 um from the
register whose leaf it took. Legalization moved no cell but the new ones, by
4.4 um at most.

Repair and route
----------------

The stage read the start's sign-off SPEF, so its "before" slacks are c2's::

   Repair: before slow setup 7.2 ps, hold 16.2 ps
   Repair: before fast setup 277.4 ps, hold 8.4 ps
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Repair: 260 cells added, 0 resized, 0 moved, 0 removed
   Repair: 389 nets with changed pins

The route from the guides converged in eight passes (19,642, 1,969, 1,009,
32, 5, 4, 4, 0), 48.0 minutes at 29.3 GB, and the design has no marker, short
or open. ``make frozen-check`` found the 19 macros in place and the 80,640
power-grid shapes unchanged against ``final-repair``, and the scan shift check
passed on every chain::

   scan: PASS, 8 chains, 14353 of 14353 scan flops on the chains, 4338 shift cycles, 44 s

The first trial failed
----------------------

The first trial joined the distance compare's borrow at the lowest bit with a
borrow net of its own (bit 3 of the 16x16 loop, 4 of partitions 0 and 1, 8 of
partitions 2 and 3). It added 238 cells (181 patch cells, 56 flops, one hold
buffer) and routed clean, and its sign-off passed equivalence, frozen, bench,
coverage, mutants, DRC and LVS, but failed two checks::

   FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.15106 ns (at least 0), u_tracker/t4_distance[0]$_DFF_P_/QN
             to u_tracker/best_cost[3]$_DFFE_PP_/D; 99 of 30210 endpoints miss
   FAIL  electrical   9 of 13 items passed
        fail capacitance/func/TT: 1 pins over; worst u_tracker/_3257_/Y 23.42 fF (at most 23.04)

The path runs from the candidate's distance flop (139 ps from clock to QN at
13.8 fF) through the inverter (89 ps at five loads) and the seven-stage
compare (230 ps) into the chain at bit 3, where the chain's own borrow comes
about 280 ps earlier, and then through the whole chain. The repair stage had
not seen it: it reads the start's SPEF, which has no wires for the new nets,
and an estimate of those wires from the placement (``estimate_parasitics
-placement`` before the SPEF) read -88.8 ps on the same edit. The capacitance
miss was the 16x16 loop's update enable, which took the seven new distance
muxes and an inverter beside its 15 loads.

The second trial (this run) joins at bit 8 in every loop, where the chain's
borrow comes later than the compare's, drives the candidate's distance from
SDFHx3 flops and INVx3 inverters, and gives each update enable a single new
load, an inverter pair. The same placement estimate read +130.6 ps on it
before the route. It costs 22 cells more than the first trial (202 against
181 patch cells, two hold buffers against one).

Sign-off
--------

``signoff run signoff/moonrise_me_tiebreak.toml -D run=final -j 8 --record``
took 28 minutes::

   SIGNOFF PASS moonrise_me_tiebreak: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence proved all 14,353 registers' next states, clocks and resets and
all 102 outputs equal to the synthesized tie-break RTL. The frozen table found
no change to ports, pins, pin order, outline or clock tree beyond the 56 listed
flops, and the step's goals read::

   eco_cells | 260 (at most 300)
   cells_moved | 0 (at most 500)

.. list-table:: Sign-off figures, c2 (start) and c2-tiebreak
   :header-rows: 1

   * - Figure
     - c2
     - c2-tiebreak
   * - setup func SS / TT / FF, ps
     - +7.2 / +228.8 / +278.2
     - +2.0 / +226.5 / +278.3
   * - hold func SS / TT / FF, ps
     - +16.2 / +14.3 / +8.4
     - +16.4 / +12.9 / +5.6
   * - setup shift SS, ps
     - +411.6
     - +413.0
   * - port registers' clock, SS / TT / FF, ps from the mean
     - 14.6 / 14.3 / 18.5
     - 14.1 / 14.9 / 18.9
   * - clock slew at TT, ps
     - 57.8
     - 57.0
   * - static IR drop VDD / VSS
     - 1.78% / 1.46%
     - 1.78% / 1.46%
   * - placed cells, utilization
     - 68,009, 55.1%
     - 68,269, 55.3%
   * - power (estimate)
     - 190.6 mW
     - 190.8 mW
   * - bench, coverage, mutants
     - 12 runs, 100% / 100%, 28 of 30 and 19 of 20
     - 12 runs with ``ties``, 100% / 100%, 28 of 30 and 19 of 20

The worst setup path at SS is c2's own, from the queue's head slot to the MV
predictor's clock gate; the route took 5.2 ps from it. The worst hold path at
FF is new, a scan input between two of the step's distance flops
(``t3_distance[2]`` to ``t3_distance[3]``), repaired to 5 ps and left at 5.6.
The route took 1.7 ps of hold from c2's worst path at FF in the first trial,
as c2's own route did (1.6 ps), which the step's margin of 5 ps covers.

Not checked here: the hand-off views of this step, which is not a delivered
revision.
