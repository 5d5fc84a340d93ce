# Moonrise-ME

Moonrise-ME is the two-reference motion search and mode decision block of an IP
camera encoder. For every 16x16 macroblock it searches the previous frame (48 by
32 positions) and a background frame (16 by 8 positions) with a 16-column SAD
array, keeps the best vector for the whole macroblock and its four 8x8
partitions, and picks previous, background, skip or intra. A rate controller
sets each macroblock's QP and lambda from the bit-count feedback. The block is
one flat level, `moonrise_me`, in ASAP7 at 1.0 GHz, with 19 SRAM macros and
about 62,000 cells at synthesis.

![Routed layout, run r11](runs/r11/layout.png)

The picture shows run r11: the 16 window banks in the middle band, SAD columns
0 to 7 north of it and 8 to 15 south of it, the queue at the west end, and the
MV row memory, tracker and mode decision at the east end.

## Status

The RTL is frozen at commit 7370a2c (the RTL files have not changed since).
From here on an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed with it: core 138.672 x 207.900 um, die 142.992 x
212.220 um.

Run r11, the flow of commit ed94377 from synthesis to GDS, is **signed off**
by `signoff` (SIGNOFF PASS, every check passed, with no pending item), and our
own scan shift, floorplan and layout checks pass on it. Run c1, `make
signoff` as one command from a clean checkout, was made at commit a24af33,
before the fixes that r11 carries, and has not been repeated at this commit.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, func | 1.0 GHz, WNS >= 0 | +63.8 ps (TT +235.1, FF +281.3) | r11, `signoff` |
| Hold, func | >= 0 at every corner | +19.9 ps SS, +9.6 TT, +2.1 FF | r11, `signoff` |
| Scan shift at 100 MHz | setup and hold >= 0 | setup +387.9 ps SS; hold as in func | r11, `signoff` |
| Port registers' clock | within 5% or 30 ps of the mean | 24.4 ps SS, 26.1 TT, 26.5 FF, none of 371 over | r11, `signoff` |
| Clock slew at TT | <= 60 ps | 45.0 ps | r11, `signoff` |
| Port slew and buffers | Liberty and SDC limits, a buffer at each port | pass | r11, `signoff` |
| Throughput | <= 1,920 cycles per MB | 1,683 cycles (`bench_mb_cycles`) | r11, `signoff` bench |
| Outline | 1.5 tall to 1 wide at 48% | core 138.672 x 207.900 um (1.499), die 142.992 x 212.220 um, 48.1% | r11, `scripts/check_floorplan.tcl` |
| Final utilization | | 55.1% | r11, `scripts/check_layout.tcl` |
| Planned size | 51,000 cells (ceiling 102,000) | 61,609 at synthesis, 67,943 routed | r11 |
| SLVT share | <= 28% of cells | 13.2% | r11, `scripts/check_layout.tcl` |
| Clock tree | our bounds: insertion <= 450 ps, spread <= 150 ps | 327.8 ps, 130.2 ps at SS | r11, `scripts/check_layout.tcl` |
| Hold buffers | | 2,263 (none at SRAM inputs) | r11 |
| Routing | M1 to M7 signals, M8 and M9 power, no violation | 0 router markers, no short or open | r11, `signoff` |
| DRC | no class beyond a stock block's | none outside the stock rules | r11, `signoff` |
| Static IR drop | <= 2% per rail | 1.77% | r11, `signoff` |
| Power | | 190.9 mW (estimate: the SRAMs have typical views only) | r11, `signoff` |
| Equivalence, gate-level simulation | pass | pass (24 gate-level runs) | r11, `signoff` |
| Testbench | BENCH PASS on every run | 12 runs pass | r11, `signoff` bench |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | r11, `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r11, `signoff` mutants |

The r11 figures come from the flow of commit ed94377, run at 12 threads,
and its sign-off runs, whose figures are in `runs/signoff.csv`.
`runs/r11/record.rst` gives the tool output behind each figure, and
`runs/index.rst` the table of all runs, among them c1, the run of
`make signoff` from a clean checkout (commit a24af33, 1 hour 33 minutes).
CI's `make test` took 14.7 minutes in a fresh clone of commit bfbe42a with an
empty home directory, with a view build beside it.

## What is open

- `make signoff` has been run from a clean checkout only at commit a24af33
  (run c1), before the fixes of runs r8 and r11. The flow of this commit was
  run stage by stage as r11, from synthesis on, in one build folder.
- Setup at SS is +63.8 ps and hold at FF +2.1 ps. The flow repairs hold with
  a 10 ps margin on its own parasitics, and r8 lost all of it on one scan path
  (-0.35 ps). A hold fix on the routed database was tried on r8 and stopped
  (`runs/r8/record.rst`), so no such stage exists yet.
- `res_ready` drives the load enable of the result output register directly
  instead of through a register next to the pin, because a registered copy
  would need a skid buffer of two beats.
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
- `make views RUN=r11` built the hand-off views of run r11 in 8 minutes (GDS,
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
