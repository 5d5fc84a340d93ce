Run c2-eco: background skip on c2-tiebreak's database, the ECO revision
=======================================================================

The background-skip step (``make -C flow eco RUN=final ECO=background_skip``)
starts from run c2-tiebreak's routed database (``final-tiebreak``) and writes
``final-eco``, the ECO revision. Its patched RTL (tie-break and background
skip) was synthesized as the reference netlist, sign-off extracted the start
database, ``scripts/eco_build.py`` built the edit, and the repair stage applied
it, repaired timing and routed the design again, at the flow's 12 threads,
with the scripts of commit 478e69d. The fix that its sign-off called for
(below) came after it.

.. image:: eco_cells.png

The picture shows the step's cells: the 67 new flops in red and the 202 patch
cells in green, in the register block at the north-east corner and in mode
decision at the east end (``make -C flow eco-picture ECO=background_skip``).
The routed layout and the congestion map of the final report are
``layout.png`` and ``congestion.png``.

The edit
--------

The step adds 67 registers: the threshold field (16, on the skip multiplier's
clock gate), its snapshot (16) and staged copy (16), the frame's copy in mode
decision (16), the compare at the background capture (1) and each result
entry's skip bit (2). ``scripts/eco_build.py`` replaced 54 nets of the start
design, each by function:

* the D nets of ``cfg_rdata[31:16]``, which now read the field at address
  ``SKIP_MULT``;
* the term that lets a search's result through to the decision (no refresh
  and no skip, ``u_mode/_2311_``), now gated by the threshold compare, so that
  a background skip's fields and neighbours' blocks read as for intra;
* the decision's mode (2) and SAD (16) nets;
* the D nets of result beat 0's cost (18) and bit 52.

Its simulation check passed on the edit and again on the routed netlist::

   eco_build: 67 registers added, 0 removed, 2 renamed
   eco_build: simulation check, 14420 registers, 0 differ, 0 absent

The 202 patch cells are 50 NOR2, 35 OR2, 16 AOI22 and 16 AO22 (the field's
copies, reads, SAD and cost), 15 MAJ (the compare), 21 inverters, 9 buffers
for start nets that feed more than four patch pins, and 40 other gates. The
scan splice put each clock's new flops into a chain of that clock::

   ECO: 16 flops on core_clk/0 spliced into the scan chain
        after u_mode/stat_sad_b\[3\]$_SDFF_PP0_, before u_mode/stat_sad_b\[4\]$_SDFF_PP0_
   ECO: 16 flops on u_cfg/skip_mult_clk/0 spliced into the scan chain
        after u_cfg/skip_mult\[0\]$_SDFF_PP0_, before u_cfg/skip_mult\[6\]$_SDFF_PP0_
   ECO: 16 flops on u_cfg/snapshot_clk/0 spliced into the scan chain
        after u_cfg/snapshot_rc_shift\[1\]$_SDFF_PN1_, before u_cfg/snapshot_budget_p\[30\]$_SDFF_PN0_
   ECO: 16 flops on u_cfg/staged_clk/0 spliced into the scan chain
        after u_cfg/set_skip_mult\[7\]$_DFF_P_, before u_cfg/set_budget_p\[7\]$_DFF_P_
   ECO: 1 flops on u_mode/g_entry\[0\].decision_clk/0 spliced into the scan chain
        after u_mode/entry_decision\[197\]$_DFF_P_, before u_mode/entry_decision\[188\]$_DFF_P_
   ECO: 1 flops on u_mode/g_entry\[1\].decision_clk/0 spliced into the scan chain
        after u_mode/entry_decision\[83\]$_DFF_P_, before u_mode/entry_decision\[80\]$_DFF_P_
   ECO: 1 flops on u_mode/g_search\[0\].capture_clk/0 spliced into the scan chain
        after u_mode/bests\[175\]$_DFF_P_, before u_mode/bests\[163\]$_DFF_P_

The new flops sit on 19 leaves, the farthest 23.6 um from the register whose
leaf it took. The skip multiplier's tree has two leaves, so each took eight new
sinks. Legalization moved no cell but the new ones, by 5.3 um at most.

Repair and route
----------------

The stage read the start's sign-off SPEF, so its "before" slacks are
c2-tiebreak's. It read the constraints again after the edit, so that the
staged copy (``u_cfg/set_bg_skip_threshold``) joined the snapshot crossing's
exceptions::

   Repair: before slow setup 2.0 ps, hold 16.4 ps
   Repair: before fast setup 278.2 ps, hold 5.6 ps
   Repair: edited slow setup 2.0 ps, hold -18.7 ps
   Repair: edited fast setup 276.2 ps, hold -24.6 ps
   [INFO RSZ-0046] Found 16 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   Repair: 278 cells added, 0 resized, 0 moved, 0 removed
   Repair: 470 nets with changed pins

The hold misses were new short paths of the edit into the decision's SAD and
the result beat (``u_mode/res_data[52]`` at -24.6 ps), whose old paths keep
their hold buffers in front of the replaced nets. The route from the guides
converged in five passes (20,510, 1,945, 939, 7, 0), 45.9 minutes at 29.8 GB.
``make frozen-check`` found the 19 macros in place and the 80,640 power-grid
shapes unchanged against ``final-tiebreak``, ``make targets-check`` passed
(utilization 55.4%, SLVT 13.0% of 68,547 cells, ``core_clk`` insertion 328.9
ps and spread 121.9 ps at SS), and the scan shift check passed on every
chain::

   scan: PASS, 8 chains, 14420 of 14420 scan flops on the chains, 4376 shift cycles, 53 s

The first trial failed
----------------------

The first trial read the constraints only before the edit. The exceptions of
the snapshot crossing name their registers when they are read, so the new
staged copy was timed from the snapshot as a synchronous path from ``cfg_clk``
to ``core_clk``, and hold repair found -178 ps there and inserted 73 buffers. That gave 342 cells
against the budget of 300, so the trial was stopped before its route, and
``flow/routed_repair.tcl`` now reads the constraints again after an edit.

Sign-off
--------

``signoff run signoff/moonrise_me_eco.toml -D run=final -j 8 --record`` took 28
minutes and failed on the function of the edit::

   SIGNOFF FAIL moonrise_me_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl;
       not applicable: antenna, rebuilt, levels, faults, record
   FAIL  equiv        5 of 6 items passed
        fail registers: 16 of 14420 registers' next states differ from the synthesised
             netlist: u_mode.frame_bg_skip_threshold[0], ... and 11 more
   FAIL  gatesim      12 of 24 items passed
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
             result mismatch at MB 1 (frame 0, MB 1 of case workload), beat 0

The frame's copy of the threshold loads when an MB is admitted at a frame
start, and ``scripts/eco_build.py`` had bound that load to a net of the start
design by its function. Admission at a frame start is so rare under random
register values that it was 0 in all 4,096 patterns, so its signature matched
a tie-low cell's output (``net8``), and the inverse matched an unrelated
function of ``u_ctrl``'s row counter. The frame copy therefore never loaded,
held its power-up value in gate-level simulation, and set background skips
where the RTL had none. The build's own simulation check could not see it, for
the same reason: the load was never 1 in its patterns either. The other 12
gate-level runs (the RTL of each copy, before layout) passed, and so did every
layout check: timing, electrical, frozen, placement, routing, DRC, LVS, IR and
the step's goals.

Since this run the build binds no port to, and reuses no net for, a function
that its values set or clear in fewer than 1% of the patterns, and the
background-skip patch takes the context write of each entry and the frame
start by structure: the enable input of each entry's context clock gate and
the D net of the context's frame-start bit. On c2-tiebreak's database the
fixed edit has 271 cells before timing repair, and sign-off's equivalence
check passed on it before any route (``signoff run`` on a copy of the step's
configuration that names the edited, unrouted database, ``--only equiv``: 6 of
6 items, every register's next state proved). That edit has not been routed or
signed off.

.. list-table:: Sign-off figures of c2-eco (not signed off)
   :header-rows: 1

   * - Figure
     - c2-eco
   * - setup func SS / TT / FF, ps
     - +7.8 / +209.3 / +277.0
   * - hold func SS / TT / FF, ps
     - +15.2 / +11.7 / +2.6
   * - port registers' clock, SS / TT / FF, ps from the mean
     - 15.3 / 14.4 / 18.5
   * - clock slew at TT, ps
     - 57.2
   * - static IR drop VDD / VSS
     - 1.78% / 1.46%
   * - placed cells, utilization
     - 68,547, 55.4%
   * - power (estimate)
     - 190.8 mW
   * - step's goals
     - eco_cells 278 (at most 300), cells_moved 0 (at most 500)
   * - bench, coverage, mutants (RTL)
     - 12 runs with ``bg_skip``, 100% / 100%, 28 of 30 and 19 of 20

The worst hold path at FF, +2.6 ps, is new: the register port's write data
into the threshold field (``u_cfg/cfg_wdata_q[31]`` to
``u_cfg/bg_skip_threshold[15]``), repaired to 5 ps and left at 2.6 by the
route. Not run: the hand-off views' read-back of this database, which is not
signed off (``make views`` built them).

The fixed edit, a first layout trial
------------------------------------

The fixed edit was applied in the repair stage on c2-tiebreak's database
(``make -C flow eco-route``). With the frame copy's load now live, the paths
from the staged copy (``u_cfg/set_bg_skip_threshold``, on the staged clock
gate) to the frame copy (on ``core_clk`` leaves in mode decision) missed hold,
as the base's paths from the staged settings to their consumers do before
repair::

   Repair: edited slow setup 2.0 ps, hold -76.1 ps
   Repair: edited fast setup 276.2 ps, hold -58.5 ps
   [INFO RSZ-0046] Found 31 endpoints with hold violations.
        0 | ... | -76.096 | -1212.358 | u_mode/frame_bg_skip_threshold[3]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 41 hold buffers.
   Repair: 312 cells added, 0 resized, 0 moved, 0 removed

That breaks the step's budget of 300, so the run was stopped before its
route. The next layout of this step has to save at least 12 cells. The
patch's own reads of the decision's SAD, the result cost and the register
read-back cost two cells a bit because the registers there give only QN
(about 80 cells in all), and the frame copy could take the clock leaves whose
arrival is closest to the staged copy's instead of the nearest ones.
