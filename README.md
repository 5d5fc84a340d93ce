# Moonrise-ME

Moonrise-ME is the two-reference motion search and mode decision block of an IP
camera encoder. For every 16x16 macroblock it searches the previous frame (48 by
32 positions) and a background frame (16 by 8 positions) with a 16-column SAD
array, keeps the best vector for the whole macroblock and its four 8x8
partitions, and picks previous, background, skip or intra. A rate controller
sets each macroblock's QP and lambda from the bit-count feedback. The block is
one flat level, `moonrise_me`, in ASAP7 at 1.0 GHz, with 19 SRAM macros and
about 62,000 cells at synthesis.

![Routed layout, run c2](runs/c2/layout.png)

The picture shows run c2: the 16 window banks in the middle band, SAD columns
0 to 7 north of it and 8 to 15 south of it, the queue at the west end, the MV
row memory, tracker and mode decision at the east end, and the register block
in the north-east corner under its pins.

## Status

The base revision is **signed off**. Run c2 is one `make signoff` in a fresh
clone of commit 36830a0 with an empty build folder: synthesis to GDS, the
repair on the routed database, the whole `signoff` run and our own checks, in
2 hours 34 minutes, with the verdict SIGNOFF PASS (27 checks passed, none
pending) and every own check passing. Every layout run uses 12 threads, fixed
in `flow/Makefile`, because detailed routing differs with the thread count.
The commits after 36830a0 change no input of the layout and leave the base
cases as they were: they add the ECO revisions' model options, cases, patches
and sign-off configurations, the macro and power-grid check (run by hand on
c2's databases, and since then part of `make signoff`) and documents.

The RTL is frozen at commit 7370a2c, with the outline: core 138.672 x 207.900
um (1.499 to 1), die 142.992 x 212.220 um (1.484 to 1 with the 2.16 um margin).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, func | 1.0 GHz, WNS >= 0 | +7.2 ps (TT +228.8, FF +278.2) | c2, `signoff` |
| Hold, func | >= 0 at every corner | +16.2 ps SS, +14.3 TT, +8.4 FF | c2, `signoff` |
| Scan shift at 100 MHz | setup and hold >= 0 | setup +411.6 ps SS; hold as in func | c2, `signoff` |
| Port registers' clock | within 5% or 30 ps of the mean | 14.6 ps SS, 14.3 TT, 18.5 FF, none of 371 over | c2, `signoff` |
| Clock slew at TT | <= 60 ps | 57.8 ps | c2, `signoff` |
| Port slew and buffers | Liberty and SDC limits, a buffer at each port | pass | c2, `signoff` |
| Throughput | <= 1,920 cycles per MB | 1,683 cycles (`bench_mb_cycles`) | c2, `signoff` bench |
| Outline | 1.5 tall to 1 wide at 48%, fixed | core 1.499 to 1, die area 30,346 um2, 48.1% | c2, `signoff` goals and `scripts/check_floorplan.tcl` |
| Final utilization | | 55.1% | c2, `scripts/check_layout.tcl` |
| Planned size | 51,000 cells (ceiling 102,000) | 61,609 at synthesis, 68,009 routed | c2 |
| SLVT share | <= 28% of cells | 13.1% | c2, `scripts/check_layout.tcl` |
| Clock tree | our bounds: insertion <= 450 ps, spread <= 150 ps | 328.6 ps, 119.3 ps at SS | c2, `scripts/check_layout.tcl` |
| Routing | M1 to M7 signals, M8 and M9 power, no violation | 0 router markers, no short or open, global route 18.8% with no overflow | c2, `signoff` |
| DRC, LVS | no class beyond a stock block's | none outside the stock rules; LVS pass | c2, `signoff` |
| Static IR drop | <= 2% per rail | 1.78% VDD, 1.46% VSS | c2, `signoff` |
| Power | | 190.6 mW (estimate: the SRAMs have typical views only) | c2, `signoff` |
| Equivalence, gate-level simulation | pass | pass (24 gate-level runs) | c2, `signoff` |
| Testbench | BENCH PASS on every run | 12 runs pass | c2, `signoff` bench |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | c2, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | c2, `signoff` mutants |
| Scan shift through every chain | | 8 chains, 14,297 of 14,297 flops | c2, `make scan-check` |

`runs/c2/record.rst` gives the tool output behind these figures, the worst path
of each mode and corner, the congestion map and the time of each stage, and
`runs/signoff.csv` holds the figures that its sign-off run recorded.
`runs/index.rst` is the table of all runs. CI's `make test` took 13.1 minutes in
a fresh clone of commit 0977c0c with an empty home directory.

## Repair on the routed database

The flow repairs hold against its own wire estimate, and extraction can take
that margin away (c2's flow database read -1.7 ps at FF in sign-off). The last
stage of the flow (`make -C flow repair`, `flow/routed_repair.tcl`) reads
sign-off's SPEF of the routed run, repairs hold to 10 ps at SS and FF with the
unchanged cells locked, and routes the design again. On c2 it added 67 buffers
and took 55 minutes with its final report and GDS. The specification (Repair
after routing) derives the margin.

## Revisions

The ECO revision adds an equal-cost tie-break and background skip, in two
steps (tiebreak, then eco). Both are specified (specification, Revisions;
interface, register `SKIP_MULT` and result beat 0), the model has both as
options, and `eco/` holds each step's RTL and testbench patches, which `make
eco-copies` applies to copies. On its copy every bench run passes, including
the new runs `ties` and `bg_skip`, which fail on the base RTL
(`doc/verification.rst`, ECO revisions). With `signoff/moonrise_me_tiebreak.toml`
and `signoff/moonrise_me_eco.toml`, the function sign-off (lock, design, bench,
coverage, mutants) passes on both copies at commit 2b6ce68: 12 bench runs each,
100% coverage, 28 of 30 and 19 of 20 mutants. No ECO layout has been built, so
neither revision is signed off.

## What is open

- The ECO layouts: the scripts that copy each change into the routed database,
  their routes and their sign-off runs. Synthesis of the tie-break copy adds
  265 to 467 cells to the tracker depending on the mapping, against a budget of
  300 added or resized cells, so the layout change will be written by hand
  around the new registers rather than copied from a fresh synthesis.
- The repair stage routes every net again. A route that keeps the untouched
  nets' wires did not converge (`runs/r11-repair/record.rst`), so every wire
  moves, which raised clock slew at TT from 45.0 ps (r11) to 57.8 ps against a
  limit of 60.
- The hold repair may spend setup slack down to zero. On c2 one hold buffer
  took setup at SS from +28.1 ps to +7.2 ps. The stage keeps no setup margin
  yet.
- Five hold buffers of the tree stage sit in front of SRAM inputs (none in
  r11).
- A core reset shorter than 8 cycles that lands while a statistics copy
  crosses can lose or repeat that copy. The interface now requires
  `core_rst_n` low for at least 8 `core_clk` cycles, and `make crossing-check`
  runs each handshake at its bound and just past it, but the RTL is unchanged.
- `res_ready` drives the load enable of the result output register directly
  instead of through a register next to the pin, because a registered copy
  would need a skid buffer of two beats.
- No bit count is accepted while the last beat of the first result after a
  core reset waits for `res_ready`, so a coder that holds `res_ready` low until
  a count is taken would deadlock. The interface forbids that behaviour.
- Three mutants of the default draw and two of the `--seed 2` draw survive,
  each argued in `doc/verification.rst` to change no port in functional
  operation. None of the five was proved equivalent by the tool.
- The hand-off views have not been read back by another tool, and have not
  been built for c2.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, verification |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the two kit SRAM macros |
| `model/` | Python reference model, case generator, bank-map check |
| `tb/` | self-checking top-level testbench |
| `tests/` | model unit tests, generated cases in `tests/cases/`, four-state, crossing and scan shift checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, grid, scan, placement, clock and view scripts on OpenROAD-flow-scripts |
| `scripts/` | our own floorplan, scan, layout target and frozen-macro checks |
| `signoff/` | sign-off configurations of the base and the two ECO steps, and the locked limits |
| `eco/` | the ECO steps' RTL and testbench patches and design files |
| `runs/` | table of layout runs and a record of each |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang reader, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the `signoff`
command, which is the project's sign-off. Only a `signoff` verdict of SIGNOFF
PASS signs the design off.

## Commands

```
make test                        # the CI test command
make model-test                  # model unit tests and the bank-map check
make cases-check                 # the committed cases equal a fresh generator run
make xcheck                      # four-state check of the control outputs after each reset
make crossing-check              # both handshakes across each reset, at the design's clocks and at the ratio bounds
make function                    # signoff: lock, design, bench, coverage, mutants
make -C flow ci                  # synthesis to legalized placement, checks, early sign-off
make signoff RUN=final           # clean build to GDS, repair, whole sign-off and our own checks
make -C flow repair RUN=final    # repair on the routed database of run final, as run final-repair
make views RUN=final             # GDS, LEF, netlist, SPEF, SDC by mode, Liberty by corner
make scan-check SCAN_DATABASE=...  # scan shift through every chain of a stitched database
make targets-check RUN=final     # outline, pins, utilization, SLVT share, clock insertion and spread
make frozen-check RUN=final      # macros and power grid of the repaired run against the flow's own
make eco-copies                  # the ECO steps' patched copies of the RTL and testbench
```

`build/` holds every built file and is never committed.
