# Moonrise-ME

Moonrise-ME is the two-reference motion search and mode decision block of an IP
camera encoder. For every 16x16 macroblock it searches the previous frame (48 by
32 positions) and a background frame (16 by 8 positions) with a 16-column SAD
array, keeps the best vector for the whole macroblock and its four 8x8
partitions, and picks previous, background, skip or intra. A rate controller
sets each macroblock's QP and lambda from the bit-count feedback. The block is
one flat level, `moonrise_me`, in ASAP7 at 1.0 GHz, with 19 SRAM macros and
about 62,000 cells at synthesis.

![Routed layout, run r6](runs/r6/layout.png)

The picture shows run r6: the 16 window banks in the middle band, SAD columns
0 to 7 north of it and 8 to 15 south of it, the queue at the west end, and the
MV row memory, tracker and mode decision at the east end.

## Status

The RTL is frozen at commit 7370a2c (the RTL files have not changed since).
From here on an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed with it: core 138.672 x 207.900 um, die 142.992 x
212.220 um.

The design is **not signed off**. Run r6 took the frozen RTL through every
stage to GDS, and a whole `signoff` run judged it. Setup is met in both modes
at every corner and hold in func mode. What fails is listed in
`signoff/pending` and below: the router was cut after three passes to reach
that run in time (948 markers, 25 shorts), the port registers' clock skew, the
clock slew on one leaf, the IR drop (3.2% against 2%), one reset pin's slew,
and the scan outputs' missing buffers. Hold from `core_rst_n` in shift mode
missed in that run. The shift SDC now times the reset pins as asynchronous
inputs, as the func SDC does, and a second run of the slack check met setup
and hold in both modes at every corner.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, func | 1.0 GHz, WNS >= 0 | +59.6 ps (TT +213.3, FF +260.7) | r6, `signoff` |
| Hold, func | >= 0 at every corner | +12.6 ps SS, +11.3 TT, +0.8 FF | r6, `signoff` |
| Scan shift at 100 MHz | setup and hold >= 0 | setup +424.5 ps SS (the reset pins' one-period bound); hold +12.6 SS, +11.3 TT, +0.8 FF (-127.5 before the reset pins were timed as asynchronous) | r6, `signoff` and its slack rerun |
| Port registers' clock | within 5% or 30 ps of the mean | 83 ps at SS, 371 of 371 over | r6, `signoff` |
| Clock slew at TT | <= 60 ps | 74.1 ps on 4 of 14,297 pins | r6, `signoff` |
| Throughput | <= 1,920 cycles per MB | 1,683 cycles (`bench_mb_cycles`) | `signoff` bench |
| Outline | 1.5 tall to 1 wide at 48% | core 138.672 x 207.900 um (1.499), die 142.992 x 212.220 um, 48.1% | r6, `scripts/check_floorplan.tcl` |
| Final utilization | | 55.3% | r6, `scripts/check_layout.tcl` |
| Planned size | 51,000 cells (ceiling 102,000) | 61,609 at synthesis, 68,557 routed | r6 |
| SLVT share | <= 28% of cells | 13.1% | r6, `scripts/check_layout.tcl` |
| Clock tree | our bounds: insertion <= 450 ps, spread <= 150 ps | 338.9 ps, 140.8 ps at SS | r6, `scripts/check_layout.tcl` |
| Hold buffers | | 2,955 (none at SRAM inputs after the tree) | r6 |
| Routing | M1 to M7 signals, M8 and M9 power, no violation | 948 router markers after three passes, 25 shorts | r6, `signoff` |
| DRC | no class beyond a stock block's | 11 spacing markers on M4, V4, V5 | r6, `signoff` |
| Static IR drop | <= 2% per rail | 3.20% VDD, 2.96% VSS | r6, `signoff` |
| Equivalence, gate-level simulation | pass | pass (24 gate-level runs) | r6, `signoff` |
| Testbench | BENCH PASS on every run | 12 runs pass | `signoff` bench |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff` mutants |

The layout figures come from run r6, started at commit 7370a2c (the outline
has since been fixed in the floorplan script at the sizes that run computed),
and from its sign-off run, made at commit 76e8302, with the slack check run
again with the shift SDC of the final commit. The function figures come
from commit fe72eeb. The layout check's clock figures were made with the
script of commit dc30009, which reads the extracted parasitics back. `runs/r6/record.rst` gives the tool output
behind each figure, and `runs/index.rst` the table of all runs.

## What is open

Each failing sign-off item stands in `signoff/pending` with its figure.

- Detailed routing of run r6 was cut after three passes of the router to reach
  a whole sign-off run in time, so 948 router markers, 25 shorts and 11 deck
  markers remain. A run that lets the router converge (up to 64 passes, as
  `make signoff` does) is the next step. At 8 threads the first pass alone
  takes 40 minutes and about 24 GB.
- The 371 port registers are clocked up to 83 ps from the mean arrival at SS
  (limit 50 ps), and one leaf behind the loader's clock gate has 74 ps of
  clock slew at TT (limit 60 ps). The tree needs leaves of its own for the
  port registers and a shorter leaf there.
- Static IR drop is 3.20% on VDD and 2.96% on VSS in the middle of the macro
  band (limit 2%). The straps over the band need a closer pitch.
- `cfg_rst_n` reaches its synchronizer with 0.332 ns of slew (limit 0.32 ns),
  and the scan outputs share the last flop's output net with logic, with no
  buffer in front of the port.
- The whole sign-off run ended SIGNOFF FAIL, because `signoff/pending` was
  written while it ran. Every item that failed is now listed there, but the
  whole run has not been repeated to show SIGNOFF OPEN.
- The register block sits at the north-east corner, about 40 um east of its
  pins, because the northern SAD region covers the north edge's centre.
- `res_ready` drives the load enable of the result output register directly
  instead of through a register next to the pin, because a registered copy
  would need a skid buffer of two beats.
- The acknowledge synchronizers of the settings and statistics crossings are
  reset by their own domain, so right after that reset they read low whatever
  the other side holds. This cannot be reached at the design's clock ratio, but
  it rests on that margin rather than on the handshake.
- No bit count is accepted while the last beat of the first result after a
  core reset waits for `res_ready`, so a coder that holds `res_ready` low until
  a count is taken would deadlock. The interface forbids that behaviour.
- Three mutants of the default draw survive, each judged unable to change a
  port in functional operation (`doc/verification.rst` gives the reasons). One
  survivor of another draw (`--seed 2`) has not been analysed.
- `make signoff` has not yet been run as one command from a clean checkout.
  Its stages were run one by one for run r6. `make views RUN=r6` built the
  hand-off views of that run in 14 minutes (GDS, LEF, netlist, SPEF, both
  SDCs, Liberty at SS, TT and FF), which have not been read back by another
  tool.
- CI takes about 25 minutes against the 20-minute aim.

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
