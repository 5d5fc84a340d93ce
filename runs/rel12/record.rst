Run rel12: make signoff of the mended RTL from a clean checkout of commit 9d077e2
=================================================================================

Run rel12 lays out the RTL that mends three faults at the ports: the bit-count
queue in rate control, the frame starts that wait on the port after a core
reset, and the settings fence after a core reset. It is one ``make signoff``
in a fresh clone of commit 9d077e2 with an empty build folder, at the flow's
fixed count of 12 threads::

   git clone /work/main rel12 && cd rel12
   ln -s <empty folder> build
   make signoff RUN=final

It started on 2026-12-23 at 22:12 UTC. A first start at 21:14, on the RTL of
commit 998060e, was stopped in its base route at 22:10, when the crossing
check showed that a short core reset let the core skip the fence (its
acknowledge synchronizer read its reset value); commit 9d077e2 mends that.
The flow scripts, the constraints, the outline and the ECO patches' layout
parts are release 1.1's; the background-skip patch rebuilds the commit start
from the new idle condition of ``cfg_regs``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start, end (UTC)
     - Minutes
   * - synthesis (both ECO steps' RTL beside it): 63,043 cells, 1,434 more
       than release 1.1's 61,609, most of them the count queue (rate control
       933 flops)
     - 22:12, 22:18
     - 6
   * - floorplan
     - 22:18, 22:21
     - 2.5
   * - placement and its setup repair
     - 22:21, 22:37
     - 16
   * - clock tree and scan stitching: setup repaired from -83 ps to +9.4 ps
       (``u_rate/u_gate_frame`` enable), 2,495 hold cells of the flow's own
       repair
     - 22:37, 22:46
     - 9
   * - route: global 6 minutes (no overflow, 19.2% of the tracks used), setup
       +0.3 ps after its repair; detailed 62 minutes, 7 passes (19,797,
       2,035, 926, 23, 2, 2, 0 violations), peak 28.8 GB
     - 22:46, 00:10
     - 83
   * - final report and GDS
     - 00:10, 00:16
     - 6.5
   * - repair on the routed database: sign-off's parasitics, hold repair,
       route (5 passes: 19,764, 2,011, 873, 20, 0 violations), final report
       and GDS
     - 00:16, 01:47
     - 90.5
   * - tie-break step, beside the base's sign-off
     - 01:47, stopped
     -

The stages ran beside our own checks and the function sign-off of the same
RTL on the remaining cores, so their times are longer than release 1.1's
(route 58.5 minutes there).

The repair on the routed database started from sign-off's parasitics::

   Repair: before slow setup 25.0 ps, hold 12.4 ps
   Repair: before fast setup 276.1 ps, hold 1.0 ps
   Repair: setup floor 25.0 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired fast setup 276.1 ps, hold 10.0 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 110 cells added, 0 resized, 0 moved, 0 removed
   Repair: 220 nets with changed pins
   Repair: estimated slow setup 25.0 ps, hold 16.4 ps

so the base before the repair had +25.0 ps of setup at SS and +1.0 ps of
hold at FF, with 11,444 um2 of standard cells (release 1.1: 11,155).

The route after the repair routed the 220 nets with changed pins and 32,383
others again and converged in five passes.

First base sign-off
-------------------

The clone's base sign-off (4 jobs, beside the tie-break step) ran to its end
in 72 minutes (4,327 s) and gave SIGNOFF FAIL::

   PASS  placement, size, structure, design, equiv, lvs, grid, crossings,
         parasitics, slack (36 of 36), corners, power, exceptions, clocks,
         constrained, sdc, macros, ir, routing, drc, rtl, goals
   FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   FAIL  bench        15 of 16 items passed
   ERROR coverage     1 of 2 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      22 of 24 items passed
   figures: setup_slack_ns=0.025303 hold_slack_ns=0.008477 cell_area_um2=11455
            power_mw=191.7 wire_length_um=4.2241e+05

The function failures are all run ``core_reset+double_reset``: the clone's
testbench is that of commit 9d077e2, in which run ``core_reset`` fails on the
mended RTL ("a source is idle at the end of the core reset": its count waited
on the port under the old acceptance rule, fixed in the testbench at
a7668a8). They say nothing of the layout.

The ``port_buffers`` miss is the flow's. The chains are stitched ahead of
the clock tree (``flow/scan_stitch.tcl``), after the placement stage has
buffered the ports, so each ``scan_in`` port first reaches its chain's first
flop's SI pin directly. The database of the clock tree stage shows
``scan_in[1]`` and ``scan_in[2]`` on ``HB4xp67`` delay cells that the hold
repair put there, which the check takes as port buffers, and ``scan_in[0]``
(chain 0, ``cfg_clk``) on ``u_cfg/snapshot_height_m1[5]``'s SI pin, where no
hold cell was needed.

The tie-break step ran beside it from 01:47 and had written its routed
database (266 cells added, 403 nets with changed pins, setup +25.3 ps at SS
and hold +8.5 ps at FF estimated before its route) when the session stopped
at 03:21, before its GDS. It was not stamped, and runs again below.

Resumed run: a buffer at each scan input
----------------------------------------

Commit 47041fb gives the repair stage on the routed database
(``flow/routed_repair.tcl``) a step ahead of its timing repair: a scan input
whose net reaches any cell but a buffer or delay cell gets a ``BUFx4`` beside
its pin, and the stage stops if the port then reaches anything but that one
buffer. On a database that has the buffers already (the ECO steps), the step
changes nothing. A trial of the step alone on rel12's routed base buffered
``scan_in[0]`` only. The fix sits in the repair stage, not in the stitch,
so that the stages up to the base's route stay as they are and are not run
again; the stitch itself is unchanged.

The clone was brought to commit 47041fb (the current testbench comes with
it) and ``make signoff RUN=final`` was started again at 03:41 UTC. The
stamps of synthesis, floorplan, placement, clock tree, route and finish
matched, so the run began at the repair stage.

The repair stage of the resumed run (03:41 to 05:15 UTC, beside a CI run
for its first 25 minutes) read sign-off's parasitics of the routed base::

   Repair: before slow setup 25.0 ps, hold 12.4 ps
   Repair: before fast setup 276.1 ps, hold 1.0 ps
   Repair: 1 scan inputs buffered at their pins: {scan_in[0]}
   Repair: setup floor 25.0 ps at SS, 1 endpoints below it before hold repair
   Repair: hold repaired slow setup 25.0 ps, hold 16.4 ps
   Repair: hold repaired fast setup 276.1 ps, hold 10.0 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 113 cells added, 0 resized, 0 moved, 0 removed
   Repair: 225 nets with changed pins
   Repair: 225 nets with changed pins routed, 32912 other nets routed again

113 cells: the scan input's buffer and 112 hold cells. The route converged
in 7 passes (19,853, 1,974, 983, 38, 3, 3, 0 violations) in 69 minutes, peak
30.9 GB. The final report counts 171,041 instances with fill, 14,730 of them
sequential, and 19 macros.

.. image:: layout.png

The picture (``make -C flow picture RUN=final-repair``) shows the repaired
base: SAD columns 0 to 7 (green) north of the window banks and 8 to 15
(yellow) south of them, the reader (cyan) between the banks, queue and
loader (magenta) at the west end, the tracker (red) and mode decision, rate
control, MV prediction and search control (dark green) at the east end, and
the register block (purple) in the north-east corner. ``congestion.png`` is
the final report's congestion map of the same database.

Second base sign-off: one scan input's slew
-------------------------------------------

The base sign-off of that database (4 jobs, from 05:14 UTC) passed
``port_buffers`` but failed ``electrical`` on the slew of one pin, at every
corner of both modes::

   FAIL  electrical   7 of 13 items passed, 1259 s
        fail slew/func/SS: 1 pins over; worst u_cfg/snapshot_height_m1[5]$_SDFF_PN0_/SI 0.3921 ns (at most 0.32)
        fail slew/func/TT: 1 pins over; worst u_cfg/snapshot_height_m1[5]$_SDFF_PN0_/SI 0.3742 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst u_cfg/snapshot_height_m1[5]$_SDFF_PN0_/SI 0.3653 ns (at most 0.32)
        (the same three in mode shift)

``scan_in[0]``'s pin is on the south edge at x = 42.4 um, and chain 0's first
flop at (121.4, 170.9) um in the register block, 248 um away. The new buffer
at the pin drove that whole wire. The tie-break step, which had started on
this database, was stopped at 05:48, and the base sign-off was left to run
to its end (4,187 s) for its other checks. Every other check passed, with
the current testbench, which this clone now had::

   PASS  placement, size, structure, design, grid, lvs, equiv, crossings,
         parasitics, slack (36 of 36), corners, routing, bench (16 of 16),
         coverage (3 of 3), macros, power, exceptions, constrained, clocks,
         sdc, ir, gatesim (24 of 24), drc, rtl, mutants (2 of 2), goals
   figures: setup_slack_ns=0.027281 hold_slack_ns=0.008747 cell_area_um2=11456
            power_mw=191.7 wire_length_um=4.2248e+05
   SIGNOFF FAIL moonrise_me (not signed off): 26 passed; failed: electrical

Setup at SS +27.3 ps (TT +215.3, FF +275.4) in mode func, +420.4 ps at SS in
shift; hold +16.0 ps SS, +15.5 TT, +8.7 FF in both modes; static IR drop
1.59%; utilisation 56.2%; coverage 100% of 1,169 lines and 527 branches;
mutants 27 of 30 over all modules (one set aside by the tool) and 19 of 20 in
control; survivors 5, 10 and 25 in the first draw and 91 in the control draw.

Commit 095f530 cuts such a wire into pieces of at most 80 um: the stage
places repeaters (``BUFx4``) along it, first along x from the pin, then
along y, and the port's own buffer at the pin. A trial of the step alone on
the routed base, legalized and timed from placement estimates, placed four
buffers for ``scan_in[0]`` (at the pin, at (104.4, 2.2), (121.4, 47.0) and
(121.4, 108.8) um), with 53 to 55 ps of slew at each of their loads. The
run was started again at 05:51 UTC from the repair stage.

Third repair and base sign-off: SIGNOFF PASS
--------------------------------------------

The repair stage at commit 095f530 ran from 05:51 to 07:35 UTC::

   Repair: before slow setup 25.0 ps, hold 12.4 ps
   Repair: before fast setup 276.1 ps, hold 1.0 ps
   Repair: scan_in[0] buffered at its pin, 247.8 um to its loads, 4 buffers
   Repair: 1 scan inputs buffered at their pins: {scan_in[0]}
   Repair: hold repaired slow setup 25.0 ps, hold 16.4 ps
   Repair: hold repaired fast setup 276.1 ps, hold 10.0 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 116 cells added, 0 resized, 0 moved, 0 removed
   Repair: 228 nets with changed pins routed, 33040 other nets routed again

Route: 7 passes (19,583, 2,073, 943, 25, 5, 5, 0 violations), 74 minutes,
peak 31.2 GB. The base sign-off of it (4 jobs, beside the tie-break step)
ran from 07:35 to 08:36::

   PASS  placement, size, structure, design, grid, lvs, equiv, crossings,
         coverage, bench, power, electrical (13 of 13), parasitics,
         slack (36 of 36), corners, macros, ir, routing, exceptions,
         constrained, clocks, sdc, gatesim, drc, rtl, mutants, goals
   figures: bench_mb_cycles=1683 synth_cells=63043 die_area_um2=30346
            core_area_um2=28830 cell_area_um2=11456 wire_length_um=4.2238e+05
            power_mw=191.7 period_ns=1 setup_slack_ns=0.02439
            hold_slack_ns=0.008812 timed_endpoints=62146 exceptions=20
            excepted_endpoints=2228 max_delays_ns=1
   SIGNOFF PASS moonrise_me: 27 passed; not applicable: lock, frozen,
         antenna, rebuilt, levels, faults, record

Worst paths and limits, from the report::

   slack | setup/func/SS  | 0.02439 ns, u_cfg/set_qp_max[5]$_DFF_P_/QN to u_rate/admitted[16]$_SDFFE_PP0P_/D
   slack | output_setup/func/SS | 0.29019 ns, u_rate/bits_ready$_SDFF_PP0_/QN to bits_ready
   slack | hold/func/SS   | 0.018036 ns, u_reader/u_north/q[76]$_DFF_P_/QN to u_sad/g_column[7].u_column/ref_q[20]$_DFF_P_/D
   slack | output_hold/func/SS | 0.085386 ns, u_mode/res_data[45]$_DFFE_PP_/QN to res_data[45]
   electrical | slew/func/SS | 0 pins over; worst u_queue/u_north/_130_/A 0.2933 ns (at most 0.32)
   electrical | port_buffers | 0 ports meet logic with no buffer or pad between
   clocks | slew/func/TT  | 39.271 ps (at most 60); 0 of 14730 pins over
   clocks | port_skew/func/FF/core_clk | 0.029832 ns (at most 0.05); 0 of 371 port registers over
   ir | drop/VDD | 1.5903 % (at most 2), 11.1 mV at sram_clock_buffer_7
   ir | drop/VSS | 1.3916 % (at most 2), 9.74 mV at sram_clock_buffer_11

Setup at SS +24.4 ps (TT +215.5, FF +275.3) in func and +424.5 ps in
shift; hold +18.0 ps SS, +15.5 TT, +8.8 FF. Utilisation 56.2%, 69,617
placed cells. Coverage 100% of 1,169 lines and 527 branches; mutants 27 of
30 and 19 of 20, survivors 5, 10 and 25 (first draw) and 91 (control).

Own checks run by hand in the clone on this database: ``make scan-check``
passed (8 chains, 14,730 of 14,730 scan flops, 4,348 shift cycles, 86 s) and
``make targets-check RUN=final`` passed (final utilization 56.2%, SLVT share
16.1%, core_clk insertion 346.4 ps and register spread 138.8 ps at SS). The
layout picture and congestion map above are of the repair at commit 47041fb;
the one at 095f530 adds three repeaters on one net, and was
not drawn again.

Tie-break step
--------------

The tie-break step started on this database at 07:35 UTC::

   Repair: before slow setup 24.4 ps, hold 18.0 ps
   Repair: before fast setup 276.2 ps, hold 8.8 ps
   Repair: the edit changes 395 nets, estimated from placement
   Repair: 0 scan inputs buffered at their pins:
   Repair: 8 flops with hold paths through edited nets repaired to 13 ps
   Repair: hold repaired fast setup 275.8 ps, hold 8.9 ps
   Repair: 0 hold endpoints below zero after hold repair
   Repair: 266 cells added, 0 resized, 0 moved, 0 removed
   Repair: 403 nets with changed pins

Route: 7 passes (20,190, 2,145, 1,003, 46, 5, 5, 0 violations), 71 minutes,
peak 30.4 GB; 403 nets with changed pins and 33,135 others routed again; the
build's simulation check: 14,786 registers, 0 differ. The step ended at
09:08 UTC. Its sign-off (``signoff/moonrise_me_tiebreak.toml -D run=final``,
beside the next step) gave::

   figures: bench_mb_cycles=1683 synth_cells=63459 cell_area_um2=11502
            power_mw=191.86 setup_slack_ns=0.024831 hold_slack_ns=0.00764
            eco_cells=266
   SIGNOFF PASS moonrise_me_tiebreak: 28 passed; not applicable: lock,
         antenna, rebuilt, levels, faults, record

Setup +24.8 ps SS (TT +218.8, FF +277.0), hold +18.3 SS, +14.7 TT, +7.6 FF;
266 cells added, 0 resized, 0 moved, nets_rerouted 30,782; clock slew at TT
39.1 ps.

Background-skip step
--------------------

The step's ECO build stopped at once at commit 095f530::

   eco_build: 67 registers added, 0 removed, 2 renamed
   eco_build: the D net of u_mode.entry_decision[84] also feeds hold8288/A

The patch replaces the D nets of the decision's SAD field (``d_of``
bindings), and the build took only D pins of registers as their loads. In
this layout both entries' SAD bit 6 share ``u_mode/decision_in[84]``: it
feeds ``entry_decision[84]`` directly and ``entry_decision[192]`` through
the hold cell ``hold8288`` (``HB4xp67``) of the flow's hold repair. With
that load allowed, the build's simulation check then found 144 registers
different: bits 34 to 105 of both entries' decision (``parts``, ``sad``,
``vector`` and ``part8x8``). The patch drops the term that lets a search's
result through to the decision (no refresh and no skip), and the build had
bound it to one net, ``u_mode/_2452_`` (a NOR2 whose buffer feeds 22
loads), while this synthesis computes its complement a second time,
``u_mode/_2192_`` (an OR2 with two buffers, 145 loads of the field
multiplexers), which the patch left alone.

Commit 81ae8e6 mends both in the build and the step's patch:

- a ``d_of`` net may reach further D pins through buffers and hold cells;
  replacing the net moves the hold cell's input, so it carries the new
  value to ``entry_decision[192]``;
- the background-skip patch binds and replaces the term in both polarities
  (``search_decides`` and ``search_decides_n``), and two outputs that land
  on the same net replace it once.

On rel12's tie-break netlist the build then gave 162 patch cells and 67
flops, with 14,853 registers compared and 0 different; the bad patch of
``make eco-check-bad`` still differed in 4 (``u_mode.res_data[27]``, 32, 34
and 38). The tie-break step's edit, built again by the new script from
rel12's base netlist, came out byte for byte the same as the one that made
``final-tiebreak`` (``edits.tcl``, 202 cells, 56 flops), so the tie-break
layout and its sign-off stand for commit 81ae8e6.

The step was started alone in the clone at 81ae8e6 (``make -C flow eco-edit
RUN=final ECO=background_skip``) at 15:29 UTC. Its repair::

   Repair: before slow setup 24.8 ps, hold 18.3 ps
   Repair: before fast setup 275.9 ps, hold 7.6 ps
   Repair: the edit changes 396 nets, estimated from placement
   Repair: edited slow setup -13.5 ps, hold -37.1 ps
   Repair: setup repaired slow setup 3.5 ps, hold -37.1 ps
   Repair: 29 flops with hold paths through edited nets repaired to 13 ps
   Repair: hold repaired slow setup 3.5 ps, hold 18.3 ps
   Repair: hold repaired fast setup 275.8 ps, hold 7.6 ps
   Repair: 266 cells added, 0 resized, 0 moved, 0 removed
   Repair: 441 nets with changed pins

The edit's one setup miss was ``u_mode/entry_decision[192]``, the register
behind ``hold8288``: the new SAD gate now sits ahead of the hold cell. One
threshold-voltage swap took it from -13.5 to +3.5 ps at SS, estimated from
placement; the stage counts no cell of the start resized, so the swapped
cell is one of the edit's. The route of that attempt was killed by the
kernel at 17:05, out of memory, in its third pass (29.9 GB), while a
release sign-off run (below) ran beside it. The step was started again
alone at 17:08 and repeated the repair's figures above exactly. Its route
took 7 passes (20,253, 2,065, 1,002, 28, 3, 3, 0 violations), 76 minutes,
peak 30.9 GB; 441 nets with changed pins and 33,970 others were routed
again. The build's simulation check on the routed netlist found 0 of 14,853
registers different, and the step ended at 18:57 UTC.

.. image:: layout-eco.png

``layout-eco.png`` (``make -C flow picture RUN=final-eco``) shows the ECO
revision's routed database in the same colours as the base's picture.

Background-skip sign-off: SIGNOFF FAIL on slew
----------------------------------------------

The step's sign-off (``make eco-sign-off-run ECO_CONFIGS=eco``, 8 jobs, 18:57
to 19:46 UTC)::

   FAIL  electrical   11 of 13 items passed, 299 s
        fail slew/func/SS: 36 pins over; worst u_mode/_5311_/C 0.3705 ns (at most 0.32), u_mode/_5175_/C 0.3705 ns (at most 0.32)
        fail slew/shift/SS: 36 pins over; worst u_mode/_5311_/C 0.3705 ns (at most 0.32), u_mode/_5175_/C 0.3705 ns (at most 0.32)
   PASS  placement, size, structure, design, grid, parasitics, slack (36 of
         36), corners, frozen, crossings, equiv, lvs, exceptions, clocks,
         constrained, sdc, macros, bench, coverage, routing, power, drc, ir,
         gatesim, mutants, rtl (6 of 6), goals (9 of 9)
   PASS  rtl          6 of 6 items passed, 2884 s
        note: nothing fails under the pending row moonrise_me_eco:rtl:registers in signoff 1.6d: remove the row if its fault is mended
   figures: bench_mb_cycles=1683 synth_cells=64946 cell_area_um2=11545
            wire_length_um=4.2833e+05 power_mw=191.9 setup_slack_ns=0.005857
            hold_slack_ns=0.008217 eco_cells=266
   SIGNOFF FAIL moonrise_me_eco (not signed off): 27 passed; failed: electrical

Worst paths::

   slack | setup/func/SS | 0.005857 ns, u_mode/skip_threshold[0]$_DFF_P_/QN to u_mode/entry_decision[192]$_DFF_P_/D
   slack | hold/func/SS  | 0.017471 ns, u_reader/u_north/q[76]$_DFF_P_/QN to u_sad/g_column[7].u_column/ref_q[20]$_DFF_P_/D
   slack | hold/func/FF  | 0.008217 ns, u_rate/sum[6]$_SDFF_PP0_/QN to u_tracker/queue_pred_y[1][1]$_DFFE_PP_/SI
   clocks | slew/func/TT | 39.04 ps (at most 60); 0 of 14853 pins over
   clocks | port_skew/func/FF/core_clk | 0.030002 ns (at most 0.05); 0 of 371 port registers over
   electrical | slew/func/TT | 0 pins over; worst u_mode/_5311_/C 0.2627 ns

Setup +5.9 ps at SS (TT +216.1, FF +275.2), on the path through the SAD
gate and ``hold8288`` that the repair had estimated at +3.5 ps; hold +17.5
ps SS, +15.4 TT, +8.2 FF.

The 36 pins over the limit are the loads of one net: the complement of the
search term, which the patch now replaces. The start drove it with
``u_mode/_5133_`` (``OR2x2_ASAP7_75t_SL``) on 36 loads: 34 gate inputs,
most of them the field multiplexers' OR gates, and the buffers ``place4928``
and ``place4929``. The edit drives
all of them from one patch cell that Yosys and ABC mapped for area,
``NAND2x1_ASAP7_75t_L``. The repair stage times the edited nets from
placement estimates but repairs only setup and hold, so nothing sized that
driver. A trial by hand (``flow/drive_swap.tcl``, not part of the flow, on
sign-off's parasitics of this database) swapped the NAND2 to its SLVT twin
(same footprint, no new routing): the worst slew fell from 370.5 to 323.3
ps, with 20 pins still over; swapping its two drivers too
(``u_mode/zero_below_threshold`` and ``u_mode/_5467_``) changed nothing. A
stronger driver needs a wider cell or a buffer, so new placement and
routing: that is the next step, a run of the step again (about 110 minutes)
with the edit's drivers sized for their loads. It was not made in this run.

The repair stage now sizes up, ahead of its timing repair, each new logic
cell of an edit whose output net reads over 250 ps of slew at any pin on the
placement estimate (``flow/routed_repair.tcl``). A trial of the stage on the
background-skip step, from rel12's tie-break database and stopped after
that sizing (``REPAIR_TRIAL_STOP=1``, 20:11 UTC)::

   Repair: eco_background_skip__abc_350_auto_blifparse_cc_397_parse_blif_381 sized from NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L for its net eco_background_skip_n276, slew 193.1 ps, 353.1 ps before
   Repair: 1 cells of the edit sized up for their loads

The estimate read 353 ps where sign-off read 370.5 ps on the routed
database, which is why the bound sits at 250 ps, below Liberty's 320.
The same trial on the tie-break step, from rel12's ``final-repair``, sized
no cell (``Repair: 0 cells of the edit sized up for their loads``), and the
base's repair has no edit, so the new code changes neither; their stamps
still go stale with the script's content.


The ``rtl`` check passes on this revision, and the tool reports that nothing
fails under the pending row ``moonrise_me_eco:rtl:registers``, so the row is
removed from ``signoff/pending``; with it the file is gone. The figures that
this sign-off wrote to the clone's figures file are not copied to the
project's, since the revision is not signed off.

Own checks on the ECO revision (launched after the step, in the clone)::

   xcheck: PASS, outputs known in 2453 core and 235 cfg cycles after power-up, core reset and register reset
   crossing-check, crossing-check-bad: pass (the bad copy fails in settings)
   check_frozen (final-tiebreak to final-eco): 19 macros in place, 80640 power grid shapes unchanged, PASS
   eco-check-bad: both bad patches rejected (tie-break: part_distance registers; background skip: res_data[27], 32, 34, 38)
   cones: PASS, 9207 registers matching u_sad\..*, 0 cones differ, 0 missing from the start
   cones-check-bad: FAIL on the altered cone, as it must
   scan: PASS, 8 chains, 14853 of 14853 scan flops on the chains, 4492 shift cycles, 92 s
   targets-check SIGNED=final-eco: FAIL starting utilization 49.6%, not 48%

``make targets-check`` on the ECO revision reads the starting utilization
from the ECO step's own synthesis (``final-eco/1_synth.odb``), 49.6% of the
base's core, over the check's bound of 48 +/- 1%; the base's start is 48.9%.
The ECO revision is laid out on the base's frozen outline (frozen check
above), so the figure describes the patched RTL's synthesis, not a
floorplan; the miss stays listed. The recipe stopped there, so its layout
half (``scripts/check_layout.tcl``) was run by hand on the same database::

   ok   final utilization 56.5% (16281 um2 on 28830 um2)
   ok   SLVT share 16.0% (11209 of 70149 cells)
   ok   core_clk insertion delay 346.9 ps at SS (mean of 14412 registers)
   ok   core_clk register arrival spread 140.0 ps at SS
   check_layout: pass

The base's own checks of this run (from ``make signoff`` at 095f530):
``check_frozen`` from the routed base to ``final-repair`` and from
``final-repair`` to ``final-tiebreak`` passed (19 macros, 80,640 grid
shapes), the moved-macro copy failed it, ``targets-check`` and its SLVT-heavy
bad copy behaved (pass, and FAIL at 44.0% SLVT), and the scan check passed on
``final-repair`` (14,730 flops) and ``final-tiebreak`` (14,786 flops).

Background-skip step with the edit's driver sized: SIGNOFF PASS
---------------------------------------------------------------

The clone was brought to commit 3a65ef5 and the step was run again alone
(``make -C flow eco-edit RUN=final ECO=background_skip``) at 21:57 UTC on
2026-12-24. The
sizing worked as in the trial, but the stage stopped at its setup repair, 25
minutes in::

   Repair: eco_background_skip__abc_350_auto_blifparse_cc_397_parse_blif_381 sized from NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L for its net eco_background_skip_n276, slew 193.1 ps, 353.1 ps before
   Repair: 1 cells of the edit sized up for their loads
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [ERROR EST-0104] inconsistent parasitics state

The swap is made on the database (``swapMaster``), which leaves the
estimator's record of changed nets open, and ``repair_timing`` refuses to
start on such a state. The trial had stopped before it, so it did not show
this. Commit 899d070 estimates every net from placement again after a
sizing, reads sign-off's extraction over it and estimates the edit's nets
again, as the stage already does after the edit. With no cell sized, as in
the tie-break step and the base's repair, nothing changes.

The step was started again at 899d070 at 22:50 UTC and ended at 00:30::

   Repair: edited slow setup -13.5 ps, hold -37.1 ps
   Repair: eco_background_skip__abc_350_auto_blifparse_cc_397_parse_blif_381 sized from NAND2x1_ASAP7_75t_L to NAND2x2_ASAP7_75t_L for its net eco_background_skip_n276, slew 193.1 ps, 353.1 ps before
   Repair: drive repaired slow setup -13.5 ps, hold -37.1 ps
   Repair: setup repaired slow setup 3.5 ps, hold -37.1 ps
   Repair: 29 flops with hold paths through edited nets repaired to 13 ps
   Repair: hold repaired slow setup 3.5 ps, hold 18.3 ps
   Repair: hold repaired fast setup 275.8 ps, hold 7.6 ps
   Repair: 266 cells added, 0 resized, 0 moved, 0 removed
   Repair: 441 nets with changed pins routed, 33873 other nets routed again

The ECO build gave the same edit as before (162 patch cells, 67 flops,
simulation check 0 of 14,853 registers different). The route took 7 passes
(20,256, 2,189, 1,060, 33, 2, 2, 0 violations), 68 minutes, peak 31.8 GB,
and the build's simulation check on the routed netlist again found 0 of
14,853 registers different. ``layout-eco.png`` is drawn from this database.

Its sign-off (``make eco-sign-off-run ECO_CONFIGS=eco``, 8 jobs, 00:30 to
01:17 UTC)::

   PASS  placement, size, structure, grid, design, parasitics, electrical
         (13 of 13), slack (36 of 36), frozen, corners, crossings, equiv,
         lvs, exceptions, clocks, constrained, sdc, macros, bench, coverage,
         routing, power, ir, gatesim, drc, mutants, rtl (6 of 6), goals
   figures: bench_mb_cycles=1683 synth_cells=64946 die_area_um2=30346
            core_area_um2=28830 cell_area_um2=11545 wire_length_um=4.283e+05
            power_mw=191.89 period_ns=1 setup_slack_ns=0.024981
            hold_slack_ns=0.007669 timed_endpoints=62638 exceptions=20
            excepted_endpoints=2324 max_delays_ns=1 eco_cells=266
   SIGNOFF PASS moonrise_me_eco: 28 passed; not applicable: lock, antenna,
         rebuilt, levels, faults, record

Worst paths and limits::

   slack | setup/func/SS | 0.024981 ns, u_cfg/set_qp_max[5]$_DFF_P_/QN to u_rate/admitted[16]$_SDFFE_PP0P_/D
   slack | hold/func/SS  | 0.016838 ns, u_reader/u_north/q[76]$_DFF_P_/QN to u_sad/g_column[7].u_column/ref_q[20]$_DFF_P_/D
   slack | hold/func/FF  | 0.007669 ns, u_rate/sum[6]$_SDFF_PP0_/QN to u_tracker/queue_pred_y[1][1]$_DFFE_PP_/SI
   electrical | slew/func/SS | 0 pins over; worst u_reader/_3363_/A1 0.285 ns (at most 0.32)
   clocks | slew/func/TT | 38.937 ps (at most 60); 0 of 14853 pins over
   clocks | port_skew/func/FF/core_clk | 0.029747 ns (at most 0.05); 0 of 371 port registers over
   ir | drop/VDD | 1.589 % (at most 2), 11.1 mV at sram_clock_buffer_7
   goals | eco_cells | 266 (at most 300); cells_moved 0 (at most 500)

.. list-table:: Background-skip step, before and after the sizing
   :header-rows: 1

   * - Figure
     - 81ae8e6 (NAND2x1)
     - 899d070 (NAND2x2)
   * - worst slew at SS
     - 0.3705 ns, 36 pins over
     - 0.285 ns (another net), 0 over
   * - setup at SS (TT, FF)
     - +5.9 ps (+216.1, +275.2)
     - +25.0 ps (+215.0, +276.0)
   * - hold at SS, TT, FF
     - +17.5, +15.4, +8.2 ps
     - +16.8, +15.2, +7.7 ps
   * - cells added, resized, moved
     - 266, 0, 0
     - 266, 0, 0
   * - route passes, minutes, peak
     - 7, 76, 30.9 GB
     - 7, 68, 31.8 GB
   * - sign-off
     - FAIL on electrical, 27 passed
     - PASS, 28 passed

The path through the SAD gate and ``hold8288`` that bound setup before (+5.9
ps) is no longer the worst: the stronger NAND2 drives the field
multiplexers' select faster, and the worst path at SS is the base's own.
Coverage 100% of 1,190 lines and 534 branches; mutants 27 of 30 and 19 of
20, survivors 5, 10 and 24 (24 is the base draw's 25, the fence acknowledge
in ``cfg_regs.sv``, six lines lower in the patched copy) and 91. The figures
that this sign-off wrote to the clone's figures file are copied to the
project's ``runs/signoff.csv`` (commit 5d51e3e).

Own checks on this database, launched after the step in the clone::

   xcheck: PASS, outputs known in 2453 core and 235 cfg cycles after power-up, core reset and register reset
   crossing-check, crossing-check-bad: pass (the bad copy fails in settings)
   check_frozen (final-tiebreak to final-eco): PASS
   eco-check-bad: both bad patches rejected
   cones: PASS, 9207 registers matching u_sad\..*, 0 cones differ, 0 missing from the start
   cones-check-bad: FAIL on the altered cone, as it must
   scan: PASS, 8 chains, 14853 of 14853 scan flops on the chains, 4492 shift cycles, 73 s
   targets-check SIGNED=final-eco: FAIL starting utilization 49.6%, not 48%

The starting-utilization miss is the one described above, from the patched
RTL's synthesis. The layout half, run by hand on this database::

   ok   final utilization 56.5% (16281 um2 on 28830 um2)
   ok   SLVT share 16.0% (11209 of 70149 cells)
   ok   core_clk insertion delay 347.0 ps at SS (mean of 14412 registers)
   ok   core_clk register arrival spread 140.1 ps at SS
   check_layout: pass

The base's repair and the tie-break step were not run again at 899d070. Their
stamps are stale, because ``flow/routed_repair.tcl`` changed, but the change
acts only on a sized edit cell: the base has no edit, and the tie-break
step's trial sized none.

Release runs
------------

``signoff run --release`` ran from the main checkout, where the lock check
compares the locked limits, on rel12's databases (the checkout's ``build``
pointed at the clone's build folder), with ``runs/signoff.csv`` holding the
figures that rel12's base and tie-break sign-offs recorded (commit
28f42c2)::

   signoff run signoff/moonrise_me.toml -D run=final-repair --release -j 4 --out build/signoff/release-base
   SIGNOFF PASS moonrise_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran from 15:32 to 16:40 UTC beside the first attempt of the
background-skip step, with the same figures as the clone's sign-off. The
tie-break step's release run, started at 16:43 beside the same step, was
stopped at 17:09 after that step's route had been killed for want of memory,
so that the step could run again alone. No release run was made then on the
ECO revision, which failed ``electrical``.

Both then ran from the main checkout at commit 899d070, the tie-break run
from 01:07 beside the ECO revision's sign-off and the ECO run from 01:34,
once rel12-eco-2 had signed off. The figures file took rel12-eco-2's rows
at 01:36 (commit 5d51e3e), ahead of either run's ``record`` check::

   signoff run signoff/moonrise_me_tiebreak.toml -D run=final --release -j 4 --out build/signoff/release-tiebreak
   SIGNOFF PASS moonrise_me_tiebreak: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/moonrise_me_eco.toml -D run=final --release -j 4 --out build/signoff/release-eco
   SIGNOFF PASS moonrise_me_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tie-break run ended at 02:29 and the ECO run at 02:58 UTC. ``lock`` and
``record`` (17 of 17 figures within 2%) passed in both.

Views
-----

``make views RUN=final-repair VIEWS=build/views/base`` (17:09 to 17:34 UTC,
beside the background-skip step) wrote the base's hand-off views, and ``make
views-check`` read them back against the release run's report::

   model SS: 812 arcs, 110 Reg Clk to Q, 351 hold, 351 setup
   timing func SS: setup_slack_func_SS_ns +24.4 ps against sign-off's +24.4 ps, agrees (tolerance 0.5 ps)
   timing func SS: hold_slack_func_SS_ns +18.0 ps against sign-off's +18.0 ps, agrees (tolerance 0.5 ps)
   timing func FF: hold_slack_func_FF_ns +8.8 ps against sign-off's +8.8 ps, agrees (tolerance 0.5 ps)
   timing shift SS: setup_slack_shift_SS_ns +424.5 ps against sign-off's +424.5 ps, agrees (tolerance 0.5 ps)
   gds: moonrise_me 142.992 x 212.22 um, as the LEF
   not read back: the netlist's timing at TT, and shift at FF
   VIEWS CHECK PASS (0 failed, 0 could not run)

Setup at FF (+266.9 ps in the views, +275.3 ps in sign-off: a port path
against the SS reference register) and hold in shift (+22.4 ps, against
sign-off's +18.0 ps, which counts the scan flops' D pins) are not compared.

The ECO revision's views (``make views RUN=final-eco VIEWS=build/views/eco``,
from the main checkout on rel12-eco-2's database, 01:34 to 01:48 UTC beside
the two release runs) were read back against the clone's sign-off report of
the same database (``SIGNOFF_REPORT=build/signoff/moonrise_me_eco/report.json``)::

   model SS: 812 arcs, 110 Reg Clk to Q, 351 hold, 351 setup
   timing func SS: setup_slack_func_SS_ns +25.0 ps against sign-off's +25.0 ps, agrees (tolerance 0.5 ps)
   timing func SS: hold_slack_func_SS_ns +16.8 ps against sign-off's +16.8 ps, agrees (tolerance 0.5 ps)
   timing func FF: hold_slack_func_FF_ns +7.7 ps against sign-off's +7.7 ps, agrees (tolerance 0.5 ps)
   timing shift SS: setup_slack_shift_SS_ns +420.6 ps against sign-off's +420.6 ps, agrees (tolerance 0.5 ps)
   gds: moonrise_me 142.992 x 212.22 um, as the LEF
   not read back: the netlist's timing at TT, and shift at FF
   VIEWS CHECK PASS (0 failed, 0 could not run)

Setup at FF (+276.3 ps against +276.0) and hold in shift (+21.4 ps against
+16.8) are not compared, for the reasons above. No views were written for
the tie-break step, which is not delivered.
