# Moonrise-ME

Moonrise-ME is the two-reference motion search and mode decision block of an IP
camera encoder. For every 16x16 macroblock it searches the previous frame (48 by
32 positions) and a background frame (16 by 8 positions) with a 16-column SAD
array, keeps the best vector for the whole macroblock and its four 8x8
partitions, and picks previous, background, skip or intra. A rate controller
sets each macroblock's QP and lambda from the bit-count feedback. The block is
one flat level, `moonrise_me`, in ASAP7 at 1.0 GHz, with 19 SRAM macros and
about 62,000 cells at synthesis.

![Routed layout, run r8](runs/r8/layout.png)

The picture shows run r8: the 16 window banks in the middle band, SAD columns
0 to 7 north of it and 8 to 15 south of it, the queue at the west end, and the
MV row memory, tracker and mode decision at the east end.

## Status

The RTL is frozen at commit 7370a2c (the RTL files have not changed since).
From here on an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed with it: core 138.672 x 207.900 um, die 142.992 x
212.220 um.

The design is **not signed off**. `make signoff` has been run as one command
from a clean checkout (run c1, commit a24af33, 1 hour 33 minutes). Its router
converged to no violation, and sign-off found the layout clean (routing, deck,
traced shorts and opens). Run r8 then took the flow's fixes for c1's open items
to GDS and a whole `signoff` run. In r8 every check passes except two: one
scan path misses hold at FF by 0.35 ps, and the port registers' clock skew is
over its limit at every corner. Both stand in `signoff/pending`, with our own
clock-spread bound that r8 also misses.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, func | 1.0 GHz, WNS >= 0 | +1.1 ps (TT +170.0, FF +250.5); c1 +59.3 | r8, `signoff` |
| Hold, func | >= 0 at every corner | +17.8 ps SS, +8.6 TT, -0.35 FF (one scan path) | r8, `signoff` |
| Scan shift at 100 MHz | setup and hold >= 0 | setup +386.4 ps SS; hold as in func | r8, `signoff` |
| Port registers' clock | within 5% or 30 ps of the mean | 110 ps at SS (165 of 371 over), 81 TT (12), 64 FF (1); c1 84 ps SS, all over | r8, `signoff` |
| Clock slew at TT | <= 60 ps | 45.6 ps (c1 74.1) | r8, `signoff` |
| Port slew and buffers | Liberty and SDC limits, a buffer at each port | pass (c1: `test_mode` 0.332 ns, 6 scan outputs unbuffered) | r8, `signoff` |
| Throughput | <= 1,920 cycles per MB | 1,683 cycles (`bench_mb_cycles`) | `signoff` bench |
| Outline | 1.5 tall to 1 wide at 48% | core 138.672 x 207.900 um (1.499), die 142.992 x 212.220 um, 48.1% | r8, `scripts/check_floorplan.tcl` |
| Final utilization | | 55.4% | r8, `scripts/check_layout.tcl` |
| Planned size | 51,000 cells (ceiling 102,000) | 61,609 at synthesis, 68,672 routed | r8 |
| SLVT share | <= 28% of cells | 13.1% | r8, `scripts/check_layout.tcl` |
| Clock tree | our bounds: insertion <= 450 ps, spread <= 150 ps | 337.7 ps, 156.2 ps at SS (c1 338.7, 140.9) | r8, `scripts/check_layout.tcl` |
| Hold buffers | | 2,977 (none at SRAM inputs) | r8 |
| Routing | M1 to M7 signals, M8 and M9 power, no violation | 0 router markers, no short or open | r8 and c1, `signoff` |
| DRC | no class beyond a stock block's | none outside the stock rules | r8 and c1, `signoff` |
| Static IR drop | <= 2% per rail | 1.70% (c1 3.20%) | r8, `signoff` |
| Power | | 191.2 mW (estimate: the SRAMs have typical views only) | r8, `signoff` |
| Equivalence, gate-level simulation | pass | pass (24 gate-level runs) | r8, `signoff` |
| Testbench | BENCH PASS on every run | 12 runs pass | r8, `signoff` bench |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | r8, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r8, `signoff` mutants |

The r8 figures come from the flow of commit 7af9ac4 and its sign-off run on
the working tree of commit aca8954, whose figures are in `runs/signoff.csv`.
The c1 figures come from commit a24af33. `runs/r8/record.rst` and
`runs/c1/record.rst` give the tool output behind each figure, and
`runs/index.rst` the table of all runs. CI's `make test` took 15.6 minutes
in a fresh clone of commit aca8954 with an empty home directory, and 17.5
minutes at commit 6c34aaf, each with layout runs beside it.

## What is open

Each failing sign-off item stands in `signoff/pending` with its figure.

- The port registers are clocked up to 110 ps from the mean arrival at SS
  (limit 50 ps). The flow hangs them on buffers of their own, fed from upper
  branches of the free-running tree, and those branches took the load and
  wire (`runs/r8/record.rst`). The same load pushes the register spread to
  156.2 ps against our own 150 ps bound. A port tree of its own, built by the
  tree builder and tapped once at the mean, is the next change.
- One scan path misses hold at FF by 0.35 ps in both modes. It needs a delay
  cell, placed by a scripted ECO on the routed database.
- Setup at SS is +1.1 ps, on `res_ready` into the result register's load
  enable. `res_ready` drives that enable directly instead of through a
  register next to the pin, because a registered copy would need a skid
  buffer of two beats.
- The register block sits at the north-east corner, about 40 um east of its
  pins, because the northern SAD region covers the north edge's centre.
- The acknowledge synchronizers of the settings and statistics crossings are
  reset by their own domain, so right after that reset they read low whatever
  the other side holds. This cannot be reached at the design's clock ratio, but
  it rests on that margin rather than on the handshake.
- No bit count is accepted while the last beat of the first result after a
  core reset waits for `res_ready`, so a coder that holds `res_ready` low until
  a count is taken would deadlock. The interface forbids that behaviour.
- Three mutants of the default draw and two of the `--seed 2` draw survive,
  each argued in `doc/verification.rst` to change no port in functional
  operation. None of the five was proved equivalent by the tool.
- `make views RUN=r8` built the hand-off views of run r8 in 8 minutes (GDS,
  LEF, netlist, SPEF, both SDCs, and Liberty at SS, TT and FF, each corner in
  a session of its own). They have not been read back by another tool.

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
| `scripts/` | our own floorplan, scan and layout target checks |
| `signoff/` | sign-off configuration and the locked limits |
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
make crossing-check              # settings crossing across each reset, 1.5 ns register clock
make function                    # signoff: lock, design, bench, coverage, mutants
make -C flow ci                  # synthesis to legalized placement, checks, early sign-off
make signoff RUN=final           # clean build to GDS, whole sign-off and our own checks
make views RUN=final             # GDS, LEF, netlist, SPEF, SDC by mode, Liberty by corner
make scan-check SCAN_DATABASE=...  # scan shift through every chain of a stitched database
make targets-check RUN=final     # outline, pins, utilization, SLVT share, clock insertion and spread
```

`build/` holds every built file and is never committed.
