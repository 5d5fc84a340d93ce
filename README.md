# Moonrise-ME

Moonrise-ME is the two-reference motion search and mode decision block of an IP
camera encoder. For every 16x16 macroblock it searches the previous frame (48 by
32 positions) and a background frame (16 by 8 positions) with a 16-column SAD
array, keeps the best vector for the whole macroblock and its four 8x8
partitions, and picks previous, background, skip or intra. A rate controller
sets each macroblock's QP and lambda from the bit-count feedback. The block is
one flat level, `moonrise_me`, in ASAP7 at 1.0 GHz, with 19 SRAM macros and
about 62,000 cells at synthesis. It comes in two revisions: the base, and the
ECO revision, which adds an equal-cost tie-break and background skip by two
edits of the base's routed database.

![Routed layout, run rel12](runs/rel12/layout.png)

The picture shows the base of the current RTL, run rel12: the 16 window banks in the middle band,
SAD columns 0 to 7 north of it and 8 to 15 south of it, the queue at the west
end, the MV row memory, tracker and mode decision at the east end, and the
register block in the north-east corner under its pins.

## Status

**The current RTL is signed off in both revisions (run rel12): the base, its
tie-break step and the ECO revision (background skip) each give SIGNOFF
PASS, and `signoff run --release` passes on all three.** The RTL changed at
commits 5ca3251, 998060e and 9d077e2 to mend three faults at the ports, each with a bench run
that fails on the RTL before (`doc/verification.rst`):

- A coder that holds `res_ready` low until its count is taken deadlocked the
  block at `RC_LAG` 4 and above (run `coder_wait`). Rate control now takes
  counts into a queue of 16 as they arrive and applies the lag rule at its
  head.
- Core resets that came before the streams had met walked the pixel and fetch
  streams apart until frames were searched in another frame's references (run
  `reset_storm`). The pixel queue and the window loader now leave the
  frame-start beat on the port, with ready low, until the streams are
  matched.
- The first frame after a core reset could use the set from before a commit
  written during the reset (run `double_reset`, and the crossing check's
  skew run with one synchronizer a cycle late). After a core reset the core
  now refuses every settings transfer until a fence handshake shows that the
  register side has seen the reset end while idle, and a commit is
  acknowledged only once the core has taken it.

The layout of the current RTL is run rel12 (`runs/rel12/record.rst`): one
`make signoff RUN=final` in a fresh clone with an empty build folder, started
at commit 9d077e2 on 2026-12-23 at 22:12 UTC. Synthesis to the base's GDS
ran once, on the flow of release 1.1. The repair stage on the routed database
then ran three times, each time resumed in the same clone with only that
stage's inputs changed:

- at 9d077e2: the base sign-off failed `port_buffers`, since the scan chains
  are stitched after the ports are buffered, and chain 0's input
  (`scan_in[0]`) reached its first flop's SI pin with no buffer;
- at 47041fb: a buffer at each such scan input's pin; sign-off then failed
  the slew limit at that flop (0.392 ns at SS, limit 0.32), since the buffer
  drove a 248 um wire to the register block, and passed every other check;
- at 095f530: the pin buffer drives its far load through repeaters at most
  80 um apart (four `BUFx4` on `scan_in[0]`), 112 hold cells, 228 nets with
  changed pins, route in 7 passes to no violation (05:51 to 07:35 UTC).

The base sign-off of that database (`signoff run signoff/moonrise_me.toml -D
run=final-repair`, 4 jobs, 07:35 to 08:36 UTC) gave **SIGNOFF PASS
moonrise_me: 27 passed**, the rest not applicable (lock: the clone has no
locked limits to compare). Setup +24.4 ps at SS (worst path
`u_cfg/set_qp_max[5]` to `u_rate/admitted[16]`), hold +8.8 ps at FF, 0 of
14,730 clock pins over the slew limit, IR drop 1.59%, utilisation 56.2%,
bench 16 of 16 items, 100% of 1,169 lines and 527 branches, mutants 27 of 30
and 19 of 20 in control. The tie-break step started on it at 07:35 and
ended at 09:08 UTC (266 cells added, 0 resized, 0 moved; route 7 passes to
no violation, 71 minutes), and its sign-off gave **SIGNOFF PASS
moonrise_me_tiebreak: 28 passed**, with setup +24.8 ps at SS and hold +7.6
ps at FF.

The background-skip step took three more changes. Its ECO build
(`scripts/eco_build.py`) first stopped on a hold cell (`hold8288`) between
one entry's SAD bit and the other's, on a D net that the patch replaces, and
on the term that lets a search's result through to the decision, which this
synthesis computes in both polarities; commit 81ae8e6 mends the build and
the step's patch, and the tie-break edit that it writes from rel12's base is
byte for byte the one that made rel12's tie-break layout. The step laid out
at 81ae8e6 then failed sign-off on `electrical` alone: one `NAND2x1` of the
patch, mapped for area, drove the 36 loads of the term's complement with
0.3705 ns of slew at SS (limit 0.32). Since commit 3a65ef5 the repair stage
sizes up each new cell of an edit whose net reads over 250 ps of slew on its
placement estimate, and since 899d070 it estimates the nets again after such
a sizing, without which `repair_timing` stopped (EST-0104). At 899d070 the
step ran alone in the clone from 22:50 on 2026-12-24 to 00:30 UTC: the `NAND2x1` became a
`NAND2x2` (193 ps estimated, 353 before), 266 cells added, 0 resized, 0
moved, 441 nets with changed pins, route 7 passes to no violation in 68
minutes, and 0 of 14,853 registers different in the build's simulation check
on the routed netlist. Its sign-off (00:30 to 01:17 UTC) gave **SIGNOFF PASS
moonrise_me_eco: 28 passed**: setup +25.0 ps at SS (the base's own worst
path), hold +7.7 ps at FF, worst slew 0.285 ns at SS, and the `rtl` check,
open since release 1.1, passes. The base's repair and the tie-break step
were not run again at 899d070, whose change acts only on a sized edit cell;
their stamps are stale by the script's content (What is open).

| Configuration | Run | Start | Cells added, resized, moved | `make signoff` verdict (rel12) | `signoff run --release` (rel12's databases) |
|---|---|---|---|---|---|
| base | rel12 (`final-repair`, flow of 095f530) | rel12's routed base | 116 on the routed database (112 hold cells, 4 scan-input buffers), 0, 0 | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 29 checks passed |
| tie-break | rel12-tiebreak | rel12's `final-repair` | 266, 0, 0 | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 30 checks passed |
| background skip (ECO revision) | rel12-eco-2 (repair stage of 899d070) | rel12-tiebreak's database | 266, 0, 0 | SIGNOFF PASS, 28 checks passed (at 81ae8e6: FAIL on `electrical`) | SIGNOFF PASS, 30 checks passed |

**Release 1.1 is commit 272774d (tag `release-1.1`).** `make signoff RUN=final`
ran at that commit in a fresh clone with an empty build folder (run rel11,
`runs/rel11/record.rst`), from 03:49 to 08:31 UTC in one piece. The base and
the tie-break step gave SIGNOFF PASS, and every own check passed. The ECO
revision (background skip) passed every sign-off check but one: the `rtl`
check reported 288 SAD registers different from the RTL and 128 of the
netlist's SAD registers without a partner, as on three earlier runs of the
same step. We take this as a fault of the check, since the same tool's
`equiv` check proves all 14,420 registers against the patched RTL's
synthesis, the `rtl` check proves every register of the tie-break step, and
`make cones-check` finds every SAD register's logic unchanged from the
tie-break step. The item stood in `signoff/pending` with that reason, so
**the ECO revision is not signed off**, and `make signoff` ended with exit
status 2 on it. `signoff run --release` gave SIGNOFF PASS on the base and the
tie-break step.

| Configuration | Run | Start | Cells added, resized, moved | `make signoff` verdict (rel11) | `signoff run --release` |
|---|---|---|---|---|---|
| base | rel11 (`final-repair`) | | 67 hold buffers on the routed database | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 29 checks passed |
| tie-break | rel11-tiebreak | rel11's `final-repair` | 264, 0, 0 | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 30 checks passed |
| background skip (ECO revision) | rel11-eco | rel11-tiebreak's database | 284, 0, 0 | SIGNOFF FAIL on `rtl` alone; SIGNOFF OPEN (29 checks passed) with it pending | not run (an item is open) |

Release 1.1 changes the repair stage on the routed database, which makes the
base's last database and each ECO step, and nothing else: the RTL, the ECO
patches, the constraints and every stage up to the base's route are release
1.0's, and the base's route repeated release 1.0's passes exactly. The hold
repair keeps the worst setup slack at SS of the database it starts from as a
floor, so the base's worst setup is +34.7 ps at SS where release 1.0 had
+7.2 ps. An edit is timed before its route with placement estimates of its
new and changed nets, and the flops whose hold paths pass through those nets
are repaired to 13 ps instead of 5 ps, because such an estimate can be 10 ps
optimistic on a short path. The stage also counts the nets that it routes
again. Each route is still a full reroute from the guides, since a route that
keeps the untouched wires failed three attempts (below, What is open).

| Step | Figure | Release 1.0 | Release 1.1 |
|---|---|---|---|
| base repair | nets with changed pins, nets routed again | not counted, every net | 134, 32,272 |
| | router passes, minutes, peak memory | 5, 84.6 (another machine), 29.5 GB | 5, 44.3, 29.8 GB |
| | cells added, resized, moved | 67, 0, 0 | 67, 0, 0 |
| | setup at SS; hold at SS and FF | +7.2; +16.2, +8.4 ps | +34.7; +16.0, +8.1 ps |
| | clock slew at TT; port registers' worst offset at SS, TT, FF | 57.8; 14.6, 14.3, 18.5 ps | 56.6; 14.0, 14.6, 18.7 ps |
| tie-break | nets with changed pins, `nets_rerouted` | 395, not recorded | 399, 30,647 |
| | router passes, minutes, peak memory | 5, 100 (another machine), 29.3 GB | 5, 47.0, 30.5 GB |
| | cells added, resized, moved | 260, 0, 0 | 264, 0, 0 |
| | setup at SS; hold at SS and FF | +4.5; +16.1, +5.6 ps | +27.0; +17.0, +8.3 ps |
| | clock slew at TT; port registers' worst offset at SS, TT, FF | not in the record | 57.5; 13.7, 15.4, 19.5 ps |
| background skip | nets with changed pins, `nets_rerouted` | 428, 31,457 | 463, 30,654 |
| | router passes, minutes, peak memory | 7, 91 (another machine), 29.6 GB | 5, 42.8, 30.4 GB |
| | cells added, resized, moved | 267, 0, 0 | 284, 0, 0 |
| | setup at SS; hold at SS and FF | +5.1; +15.9, +4.0 ps | +24.7; +15.0, +5.9 ps |
| | clock slew at TT; port registers' worst offset at SS, TT, FF | 57.4; 14.2, 14.6, 18.7 ps | 58.4; 15.9, 13.6, 17.9 ps |

Release 1.0 is commit 3c49e00 (tag `release-1.0`, runs rel and rel2), which
signed off the base and the ECO revision with SIGNOFF PASS on all three
configurations and `signoff run --release` on each; its records stay in
`runs/`. The release runs of 1.1 on the base and the tie-break step were made
from the main checkout, where the lock check compares the locked limits, on
rel11's databases and files whose content equals 272774d's but for documents,
run records, the figures file that rel11 recorded and `signoff/pending`.

Release 1.1's RTL is commit 7370a2c, and the current RTL is commit 9d077e2,
with the same outline: core 138.672 x 207.900 um (1.499 to 1), die 142.992 x
212.220 um (1.484 to 1 with the 2.16 um margin). The ECO revision's RTL is
the base RTL with the patches in `eco/`. Every layout
run uses 12 threads, fixed in `flow/Makefile`, because detailed routing
differs with the thread count.

| Target | Specification | Base, current RTL (rel12) | Base, release 1.1 (rel11) | ECO revision, current RTL (rel12-eco-2) | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, func | 1.0 GHz, WNS >= 0 | +24.4 ps (TT +215.5, FF +275.3) | +34.7 ps (TT +224.7, FF +278.0) | +25.0 ps (TT +215.0, FF +276.0) | `signoff` |
| Hold, func | >= 0 at every corner | +18.0 ps SS, +15.5 TT, +8.8 FF | +16.0 ps SS, +14.1 TT, +8.1 FF | +16.8 ps SS, +15.2 TT, +7.7 FF | `signoff` |
| Scan shift at 100 MHz | setup and hold >= 0 | setup +424.5 ps SS; hold as in func | setup +416.8 ps SS; hold as in func | setup +420.6 ps SS; hold as in func | `signoff` |
| Port registers' clock | within 5% or 30 ps of the mean | 26.1 ps SS, 28.8 TT, 29.8 FF, none of 371 over | 14.0 ps SS, 14.6 TT, 18.7 FF, none of 371 over | 26.0 ps SS, 28.8 TT, 29.7 FF, none of 371 over | `signoff` |
| Clock slew at TT | <= 60 ps | 39.3 ps | 56.6 ps | 38.9 ps | `signoff` |
| Port slew and buffers | Liberty and SDC limits, a buffer at each port | pass | pass | pass (worst 0.285 ns at SS; 0.3705 ns on one net of the edit before its driver was sized) | `signoff` |
| Throughput | <= 1,920 cycles per MB | 1,683 cycles (`bench_mb_cycles`) | 1,683 cycles (`bench_mb_cycles`) | 1,683 cycles | `signoff` bench |
| Outline | 1.5 tall to 1 wide at 48%, fixed | core 1.499 to 1, die area 30,346 um2, as release 1.1 | core 1.499 to 1, die area 30,346 um2, 48.5% at the start | unchanged (frozen) | `signoff` goals and frozen, `scripts/check_floorplan.tcl` |
| Final utilization | | 56.2% | 55.1% | 56.5% | `signoff`, `scripts/check_layout.tcl` |
| Planned size | 51,000 cells (ceiling 102,000) | 63,043 at synthesis, 69,617 routed | 61,609 at synthesis, 68,009 routed | 64,946 at synthesis of the patched RTL, 70,149 routed | `signoff` |
| SLVT share | <= 28% of cells | 16.1% | 13.1% | 16.0% | `scripts/check_layout.tcl` |
| Clock tree | our bounds: insertion <= 450 ps, spread <= 150 ps | 346.4 ps, 138.8 ps at SS | 328.3 ps, 121.0 ps at SS | 347.0 ps, 140.1 ps at SS | `scripts/check_layout.tcl` |
| Routing | M1 to M7 signals, M8 and M9 power, no violation | 0 router markers, no short or open | 0 router markers, no short or open | 0 router markers, no short or open | `signoff` |
| DRC, LVS | no class beyond a stock block's | none outside the stock rules; LVS pass | none outside the stock rules; LVS pass | none outside the stock rules; LVS pass | `signoff` |
| Static IR drop | <= 2% per rail | 1.59% VDD, 1.39% VSS | 1.78% VDD, 1.46% VSS | 1.59% VDD, 1.39% VSS | `signoff` |
| Power | | 191.7 mW (estimate) | 190.6 mW (estimate: the SRAMs have typical views only) | 191.9 mW (estimate) | `signoff` |
| Equivalence, gate-level simulation | pass | pass (24 gate-level runs) | pass (24 gate-level runs) | equiv: 14,853 registers against the patched RTL's synthesis; `rtl` pass; 24 gate-level runs pass | `signoff` |
| Testbench | BENCH PASS on every run | pass (16 items) | pass | pass, with `ties` and `bg_skip` (16 items) | `signoff` bench |
| Coverage | 90% of lines and branches | 100% of 1,169 lines, 100% of 527 branches | 100% of lines, 100% of branches | 100% of 1,190 lines, 100% of 534 branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 | `signoff` mutants |
| ECO budget, each step | <= 300 cells added or resized, <= 500 moved | | | tie-break 266 and 0, background skip 266 and 0; 0 moved | `signoff` goals |
| Floorplan, macros, tree, grid frozen | unchanged by each ECO | | | 19 macros in place, 80,640 grid shapes, no tree change beyond the listed flops | `signoff` frozen, `make frozen-check` |
| Scan shift through every chain | | 8 chains, 14,730 of 14,730 flops | 8 chains, 14,297 of 14,297 flops | 8 chains, 14,853 of 14,853 flops | `make scan-check` |

`runs/rel12/record.rst` and `runs/rel11/record.rst` give the tool output
behind these figures, and `runs/signoff.csv` holds the figures that rel12's
three sign-offs recorded in their clone (the ECO revision's from rel12-eco-2). `runs/index.rst` is the table of all runs. The base and tie-break figures come from the clone at
095f530 and 81ae8e6, the ECO revision's from the clone at 899d070, and the
release runs of the tie-break step and the ECO revision from the main
checkout at 899d070, with the figures file of 5d51e3e in place before their
`record` checks. CI's
`.ci/run` (`make test`) passed in 23 minutes in a fresh clone of commit
c0e5733 with an empty home directory, on this machine; later commits change
only this README, the run record and the run index.

## Repair on the routed database

The flow repairs hold against its own wire estimate, and extraction can take
that margin away (the base's flow database read -1.7 ps at FF in sign-off).
The last stage of the flow (`make -C flow repair`, `flow/routed_repair.tcl`)
reads sign-off's SPEF of the routed run, repairs hold to 10 ps at SS and FF
with the unchanged cells locked, without taking any endpoint's setup at SS
below the worst setup slack of its start, and routes the design again. In
run rel11 it added 67 buffers, kept the worst setup at SS at +28.1 ps before
the route (+34.7 ps at sign-off), and took 57 minutes with its final report
and GDS. The specification (Repair after routing) derives the margins. The
stage also gives each scan input that reaches logic directly a buffer at its
pin, with repeaters at most 80 um apart to its loads, since the chains are
stitched after the placement stage has buffered the ports; in run rel12 that
was `scan_in[0]` alone (four buffers), beside 112 hold cells.

## The ECO revision

Both changes are specified first (specification, Revisions; interface,
register `SKIP_MULT` and result beat 0), the model has both as options, and
`eco/` holds each step's RTL and testbench patches, which `make eco-copies`
applies to copies, and the step's layout patch (`patch.v`) with the functions
that bind it to the routed design (`bindings.py`). The function sign-off
passes on both copies, with the new bench runs `ties` and `bg_skip`, which
fail on the base RTL (`doc/verification.rst`, ECO revisions).

Each step is a script on the routed database of the step before it
(`make -C flow eco ECO=tiebreak`, then `ECO=background_skip`): the patched
RTL is synthesized as the reference, `scripts/eco_build.py` binds the patch
to the start design by function, maps it and checks the edited netlist against
the reference by random simulation, and the repair stage applies the edit,
puts the new flops on existing clock leaves, scan-enable nets and scan chains,
times the edit with placement estimates of its nets, repairs hold to 5 ps (13
ps on flops whose hold paths pass through the edit's nets) and routes again.
The specification (ECO steps on the routed database) describes the method.
In run rel12 the tie-break costs 266 cells (202 patch cells, 56 flops, 8 hold
cells) and background skip 266 (162 patch cells, 67 flops, 37 hold cells),
none resized or moved. A D net that the patch replaces may reach another
register's D pin through a hold cell of the layout, which then carries the
new value on, and a term that the start computes in both polarities is
replaced in both. Background skip reports a skip's cost by
changing only the cost multiplexer's mode selects, which the build finds by
where their fan-out ends, and its hold repair keeps off the frame threshold
copy's D nets, whose load path is the step's longest. The first tie-break
trial joined the distance compare to the loops' carry chains too low and
missed setup at SS by 151 ps (`runs/c2-tiebreak/record.rst`).

## Hand-off views

`make views RUN=<run> VIEWS=<folder>` writes GDS, abstract LEF, netlist, SPEF,
the SDC of each mode and a Liberty model at SS, TT and FF, each corner's
model in a session of its own, and `make views-check` reads each back once
with the tool that takes it: LEF and Liberty into OpenROAD, and the netlist
with its SPEF timed in OpenSTA at SS and FF against the sign-off report of
the same database (`doc/integration.rst`, Hand-off views). For rel12's base
(`RUN=final-repair VIEWS=build/views/base`, read against its release run)
the check passed, with setup at SS and hold at SS and FF equal to sign-off's
to the picosecond (`runs/rel12/record.rst`, Views). For rel12's ECO
revision (`RUN=final-eco VIEWS=build/views/eco`, read against its sign-off
report) it passed the same way, at setup +25.0 ps at SS and hold +16.8 ps at
SS and +7.7 ps at FF. For rel11's base
(`RUN=final-repair VIEWS=build/views/base`) the check passed, with setup at
SS and hold at SS and FF equal to sign-off's to the picosecond
(`runs/rel11/record.rst`). The ECO revision's views of rel11 (`RUN=final-eco
VIEWS=build/views/eco`) passed the same way, at setup +24.7 ps at SS and hold
+15.0 ps at SS and +5.9 ps at FF.

## What is open

- The repair stage changed at 3a65ef5 and 899d070 (an edit's new cells
  sized for their loads, and the nets estimated again after a sizing), so the
  stamps of rel12's base repair and tie-break step are stale, and those two
  were not run again with it. The change acts only on a sized cell of an
  edit: the base's repair has no edit, and a trial of the tie-break step up
  to the sizing sized none. A `make signoff` from a clean checkout runs them
  again.
- `make targets-check` on the ECO revision fails its starting utilization:
  49.6% from the patched RTL's own synthesis, against 48 +/- 1%; the base's
  is 48.9%. The revision is laid out on the base's frozen outline; the
  layout half of the check passes when run by hand on rel12-eco-2 (SLVT
  16.0%, insertion 347.0 ps, spread 140.1 ps).
- The build's own random check passed on c2-eco's wrong edit, so that check
  alone does not prove an edit; sign-off's equivalence does.
- Pending: a route that keeps the untouched nets' wires, and the bound on
  `nets_rerouted` (at most twice the nets with changed pins) for the ECO
  steps. The repair stage still routes every net again, in the ECO steps too
  (33,873 nets routed again for 441 with changed pins in rel12-eco-2, 68 to
  76 minutes of routing a step on this machine), and the clock nets with them. Three
  attempts failed: the router's incremental mode stops with DRT-1231 where a
  kept wire meets a scan flop's M2 bar pin away from its only access point
  across a worker's edge (t1-repair, t2-repair; also r11-repair and
  c2-eco-2), and a route with every kept net held as special wiring
  (`REPAIR_ROUTE=changed`) ends in minutes but leaves corner-spacing
  violations between new and held wires that the router does not check,
  which routing the kept partners again did not clear in three rounds
  (t3-repair, t4-repair). Best figure: the base's repair routed its 134
  changed nets and 2 others, with 7 corner-spacing violations (t3-repair).
  The bound is not a goal of the ECO steps' sign-off configurations. The
  specification (Route after the repair) gives the cause.
- Five hold buffers of the tree stage sit in front of SRAM inputs (none in
  r11).
- `res_ready` drives the load enable of the result output register directly
  instead of through a register next to the pin, because a registered copy
  would need a skid buffer of two beats.
- A core reset loses the figures of a frame that the register side has not
  yet copied, so the statistics registers can keep an older frame's figures
  until a frame completes after the reset (interface, Resets).
- Three mutants of the default draw survive on the current RTL (5, 10 and
  25) and one of the control draw (91), in rel12's base sign-off. 5, 10 and
  91 are those of release 1.1, each argued in `doc/verification.rst` to
  change no port in functional operation. 25 keeps the register side's fence
  acknowledge high when the fence falls (`cfg_regs.sv`); no bench run catches
  it. `doc/verification.rst` argues that on the current RTL it changes no set
  that the core takes and only brings the first results after some resets
  18 to 37 core cycles sooner, a delay that the interface does not give; the
  short trials of run `double_reset`, written for it, caught it on an earlier
  RTL. The argument is from reading the RTL and scratch runs, not a proof,
  and none of the four was proved equivalent by the tool. The `--seed 2`
  draw gave 29 of 30 and 19 of 20 at commit 867f292. The ECO revision's
  sign-off (rel12-eco-2) leaves the same four, where 25 is numbered 24.
- Own checks of `make signoff` on rel12: the four-state, crossing, frozen
  (each step against its start), cone and ECO-build checks and the scan
  check on all three databases pass; `make targets-check` passes on the base
  and fails on the ECO revision (above).
- Hand-off views of rel12 were written for the base and the ECO revision,
  the two revisions that are delivered; the tie-break step has none.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table, verification |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the two kit SRAM macros |
| `model/` | Python reference model, case generator, bank-map check |
| `tb/` | self-checking top-level testbench |
| `tests/` | model unit tests, generated cases and other test inputs in `tests/cases/`, four-state, crossing and scan shift checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, grid, scan, placement, clock, repair, ECO and view scripts on OpenROAD-flow-scripts |
| `scripts/` | our own floorplan, scan, layout target, frozen-macro and view checks, and the ECO build |
| `signoff/` | sign-off configurations of the base and the two ECO steps, and the locked limits |
| `eco/` | each ECO step's RTL and testbench patches, design file, layout patch and bindings |
| `runs/` | table of layout runs and a record of each |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with its built-in slang reader and
ABC, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and
the `signoff` command, which is the project's sign-off. Only a `signoff`
verdict of SIGNOFF PASS signs the design off.

## Commands

```
make test                        # the CI test command
make model-test                  # model unit tests and the bank-map check
make cases-check                 # the committed cases equal a fresh generator run
make xcheck                      # four-state check of the control outputs after each reset
make crossing-check              # both handshakes across each reset, at the design's clocks and at the ratio bounds
make function                    # signoff: lock, design, bench, coverage, mutants
make -C flow ci                  # synthesis to legalized placement, checks, early sign-off
make signoff RUN=final           # build to GDS, repair, both ECO steps, every sign-off run and our own checks
make stage-check stage-check-bad # the stage runner redoes a stage only when its inputs' content changed
make -C flow repair RUN=final    # repair on the routed database of run final, as run final-repair
make -C flow eco RUN=final ECO=tiebreak          # tie-break step on final-repair, as final-tiebreak
make -C flow eco RUN=final ECO=background_skip   # background skip on final-tiebreak, as final-eco
make eco-sign-off-run RUN=final  # sign-off of both ECO steps
make eco-check-bad RUN=final     # the ECO build's check must reject two bad patches
make cones-check RUN=final       # the background-skip step keeps every SAD register's logic as the tie-break step has it
make views RUN=final-repair VIEWS=build/views/base   # GDS, LEF, netlist, SPEF, SDC by mode, Liberty by corner
make views-check RUN=final-repair VIEWS=build/views/base SIGNOFF_REPORT=...  # each view read back
make scan-check SCAN_DATABASE=...  # scan shift through every chain of a stitched database
make targets-check RUN=final     # outline, pins, utilization, SLVT share, clock insertion and spread
make frozen-check START_ODB=... EDITED_ODB=...  # macros and power grid of an edited database against its start
make eco-copies                  # the ECO steps' patched copies of the RTL and testbench
```

`build/` holds every built file and is never committed.

Every stage of `make signoff` (synthesis, floorplan, placement, clock tree,
route, finish, the repair, each ECO step's synthesis and edit, and each
sign-off run) goes through `flow/stage.sh`. It keeps a stamp of the SHA-256 of
the stage's inputs (the results before it, its scripts and configuration,
named by their path in the project) and of the tools' versions, and skips the
stage when the stamp matches and its outputs exist. A new checkout gives every
file a new date but redoes only the stages whose inputs' content changed, so
`make signoff` that was stopped can be run again over the same `build/` and
goes on from the first stage that had not finished. The own checks at its end
always run again. `make stage-check` runs the runner on a toy stage, and
`make stage-check-bad` shows that the check rejects a runner that skips on
the stamp's presence alone.
