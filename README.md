# Moonrise-ME

Moonrise-ME is the two-reference motion search and mode decision block of an IP
camera encoder. For every 16x16 macroblock it searches the previous frame (48 by
32 positions) and a background frame (16 by 8 positions) with a 16-column SAD
array, keeps the best vector for the whole macroblock and its four 8x8
partitions, and picks previous, background, skip or intra. A rate controller
sets each macroblock's QP and lambda from the bit-count feedback. The block is
one flat level, `moonrise_me`, in ASAP7 at 1.0 GHz, with 19 SRAM macros and
about 61,000 cells.

![Placed layout, run base](runs/base/units.png)

The layout picture shows the placed design: the 16 window banks in the middle
band, SAD columns 0 to 7 north of it and 8 to 15 south of it, the queue at the
west end, and the MV row memory, tracker and mode decision at the east end.

## Status

The design is placed at full size and its slow-corner setup timing is met at
placement and global route. Scan chains are stitched and the clock tree is
built in run r4, which met setup and hold at global route in the flow's own
timing. It is **not signed off**: detailed routing has not completed, and no
GDS or whole `signoff` run exists yet. The RTL is not frozen yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, func | 1.0 GHz, WNS >= 0 | +20.8 ps at placement, +15.6 ps at global route, TNS 0 (ideal clocks) | run `base` |
| Hold at FF | >= 0 | +10.0 ps after the tree and at global route, 13,283 hold buffers (flow timing, both corners in one session) | run `r4` |
| Throughput | <= 1,920 cycles per MB | 1,683 cycles (`bench_mb_cycles`) | `signoff --only bench` |
| Outline | 1.5 tall to 1 wide at 48% | core 138.240 x 207.360 um, die 142.6 x 211.7 um, 48.1% | run `base` |
| Utilization after placement | | 52.0% | run `base` |
| Planned size | 51,000 cells (ceiling 102,000) | 60,088 at synthesis, 61,138 placed | run `base` |
| SLVT share | <= 28% of cells | 14.0% | run `base` |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow, checked by `scripts/check_floorplan.tcl` | |
| Global-route overflow | 0 | 0 | run `base` |
| Static IR drop | <= 2% per rail | not measured | |
| Testbench | BENCH PASS on every run | 11 runs pass | `signoff --only bench` |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | `signoff --only mutants` |

Figures of run base and of the function checks come from commit 49dda05,
those of run r4 from commit b745fc7 (the same RTL). The run records in `runs/` give the
tool output behind each layout figure.

## What is open

- Scan chains are stitched by placement at the start of the clock tree stage
  (run r4: chain 0 with 403 cfg_clk flops, chains 1 to 7 with 1,979 or 1,980
  core_clk flops each). `make scan-check` flushes every chain of r4's global
  route database in simulation and passes. The base placement and the CI flow
  stop before stitching, so CI does not run it.
- Detailed routing of run r4 was stopped by the out-of-memory killer at 80%
  of its first pass, so DRC, LVS, GDS, power and IR drop have not been run.
- The tree needs 13,283 hold buffers, about 7,300 of them on scan paths,
  because gated and free branches arrive up to 142 ps apart.
- With the chains stitched, `signoff --early` fails `sdc` in func mode: the
  scan ports carry port delays in func mode that no limit entry covers.
- A whole `signoff` run has not been made, so timing, layout and deck checks
  stand unjudged. Gate-level simulation and equivalence have not run.
- Our own checks of utilization, clock skew and insertion delay, SLVT share,
  outline and pin sides on the final layout are not written yet (the CI
  floorplan check covers utilization, outline, pin sides and scan flops on the
  placed design).
- The register block sits at the north-east corner, about 40 um east of its
  pins, because the northern SAD region covers the north edge's centre.
- `res_ready` drives the load enable of the result output register directly
  instead of through a register next to the pin, because a registered copy
  would need a skid buffer of two beats.
- Three mutants of the default draw survive, each judged unable to change a
  port in functional operation (`doc/verification.rst` gives the reasons). One
  survivor of another draw (`--seed 2`) has not been analysed.
- The worst setup path (+20.8 ps) runs from the queue at the west end to rate
  control at the east end, through the admit decision. The clock tree may take
  that margin.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the two kit SRAM macros |
| `model/` | Python reference model, case generator, bank-map check |
| `tb/` | self-checking top-level testbench |
| `tests/` | model unit tests and the generated cases in `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, macro, pin, grid, scan, placement and clock scripts on OpenROAD-flow-scripts |
| `scripts/` | our own floorplan and scan target check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of layout runs and a record of each |

## Tools

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang reader, Verilator,
Python 3 with NumPy and pytest, and the `signoff` command, which is the
project's sign-off. Only a `signoff` verdict of SIGNOFF PASS signs the design
off.

## Commands

```
make test                        # the CI test command
make model-test                  # model unit tests and the bank-map check
make cases-check                 # the committed cases equal a fresh generator run
make xcheck                      # four-state check of the control outputs after each reset
make scan-check SCAN_DATABASE=...  # scan shift through every chain of a stitched database
make function                    # signoff: lock, design, bench, coverage, mutants
make -C flow ci                  # synthesis to legalized placement, checks, early sign-off
make -C flow place report RUN=base   # the full placement run with global route
```

`build/` holds every built file and is never committed.
