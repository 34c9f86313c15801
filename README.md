# Jihlava-VPU

Jihlava-VPU is the vector post-processing unit that sits beside one
matrix-engine cluster of a laptop NPU. It takes int8 or int4 tiles from the
DMA engine, dequantizes them to BF16 or FP16, runs softmax, normalization and
element-wise work on eight SIMD lanes with a cross-lane FP32 reduction tree,
requantizes to int8 and hands the results to the matrix engine's operand
buffer. This repository holds one unit, implemented flat as the level `vpu` in
ASAP7 at 800 MHz, with ten SRAMs, full scan on four staggered shift clocks and
clock gating.

![Routed layout, run r07-grid-fix](runs/r07-layout.png)

**Status: not signed off.** The last whole sign-off run of both
configurations (r06-clean-signoff) ended SIGNOFF FAIL on two items of the
power grid, which are now fixed. On the fixed layout (r07-grid-fix) every
check that was run passes, but the function and logic groups were not run on
it again and no whole run of both configurations has been made, so it has no
verdict. What is open is listed under Open items.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
r06-clean-signoff is a clean `make signoff` of commit `adc741a`, every check
of both configurations. r07-grid-fix is the layout of commit `2555b53`, with
the power grid fixed, judged by sign-off's timing, layout and deck checks and
the shift configuration's power and ir. CI figures are from a clean clone of
`2555b53`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 35 ps uncertainty, 5% OCV | 1.25 ns, slack >= 0 | +34.0 ps func, +58.0 ps shift, +34.0 ps capture | r07 |
| Hold at FF (and SS), 8 ps uncertainty | slack >= 0 | +7.7 ps func, +10.8 ps shift, +7.7 ps capture (SS +28.8 ps) | r07 |
| Ring clock, shift clocks | 10 ns; 5 ns, staggered one `clk` cycle | timed in every mode and corner, slack check passes | r07 |
| Port budgets, port skew, clock slew at typical | locked limits; 5% or 30 ps; 60 ps | sdc and clocks checks pass (slew 35.1 ps in r06) | r07 |
| Softmax, 512-element row, steady state | at most 3 x 64 + 64 cycles | 237 cycles (45 of fill) | bench `test=workload`, r06 |
| Size | about 50,000 cells, lanes 6 to 8 | 53,453 synthesized cells at 8 lanes (58,687 placed with taps, tree and repair) | r06 |
| Memories | 10 SRAMs | 10 | r06 |
| Outline | L, 1.5:1, notch a third of the width and 40% of the height | 242.4 x 163.1 um (1.49:1), notch 79.4 x 63.5 um (33% x 39%) | CI |
| Utilization | 54% | 52% of the L-shaped core at sign-off (cells, taps and SRAMs; sign-off's own figure, 45%, is over the bounding box) | r06, r07 |
| Pin edges, macro orientation, channels, keep-outs, layers | as planned | floorplan check passes | CI |
| SLVT share | at most 25% of cells | 0% | own check, placed netlist |
| Clock gating | at least 85% of flops behind a gate | 89.2% | own check |
| Scan | 16 chains, 4 per shift clock, within 5% | 16 chains of 418 to 422 flops (1.0%) | CI |
| Shift simulation through every chain | passes | passes on the final netlist | own check, r06 |
| Static IR drop, functional workload | 3% at 1.25 x (2.4% at 1.0 x) per rail | 1.48% VDD, 1.48% VSS | r07 |
| Static IR drop, shift workload | 2.4% at 1.0 x per rail | 0.60% VDD, 0.77% VSS | r07 |
| Tile-bank read to row sum | at most 20 cycles | 20 | own check |
| Running maximum, row-sum loop | 1 cycle, 2 cycles | 1 register stage, 2 register stages | own check |
| DRC, LVS | no class beyond a stock block's | both pass (DRC on 85 of 425 windows) | r07 |
| Equivalence, crossings, gate simulation | pass | pass | r06, CI |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.0% and 98.2%; 30 of 30 and 18 of 20 | r06 |

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, units, memories and main budgets |
| `doc/interface.rst` | ports, operations, data layout, bank order, ring, registers, resets, test mode |
| `doc/arithmetic.rst` | number formats, rounding, the approximations, the datapath pipelines |
| `doc/pipeline.rst` | sequencer, scoreboard, pass programs, the 20-cycle path, clock quarters |
| `doc/clocking.rst` | clocks, shift clocks, resets, crossings, the register handshake |
| `doc/floorplan.rst` | outline, macros, pins, power grid, IR budget |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | what the NPU top provides and receives |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/README.rst` | the tools behind each step, with their versions |

## Building and testing

The flow needs the installed tools that `tools/README.rst` lists, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, Yosys and Python 3. `build/` may be a link to a
scratch folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the unit tests, synthesis, the flow through global placement with the scan chains, the flow's own checks, equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF, and the floorplan and scan check |
| `make unit` | the unit testbenches (datapath against the model, ring and clock control, SRAM models, quarter balance) |
| `make own-checks` | latency and loops, SLVT and clock-gating shares, the four-state reset simulation, the scan shift simulation |
| `make gds views` | the whole flow to GDS and the hand-off views |
| `make signoff` | everything from a clean checkout, both sign-off configurations and the own checks |

CI runs `.ci/run`, which calls `make ci`.

## Open items

The block is not signed off. Each item below is open, with its figure and
cause. `signoff/pending` is empty, since nothing failed under its rows in
r07-grid-fix.

- The last whole sign-off run of both configurations (r06-clean-signoff,
  commit `adc741a`) ended SIGNOFF FAIL on two grid items: 300 markers of
  M7.W.2 (the SRAM grid's via arrays landed 0.83 um wide on M7, over 0.64 um)
  and no VDD drop computed (the feed points lay 0.48 um off the VDD straps).
  Both are fixed in `flow/pdn.tcl` (commits `6cd3c65`, `1b69c3b`).
  On that layout (r07-grid-fix) drc finds no M7.W.2 marker and ir computes
  both rails; a whole run of both configurations on it is the next step.
- `runs/signoff.csv` holds the figures of r06. r07 adds 4.9 mW of SRAM
  power for IR (40.5 mW in the functional workload against 35.7 mW), so the
  record check will fail until a whole run is recorded again.
- DRC is judged by sign-off on 85 of the die's 425 windows. One M4 spacing
  marker of the router between the banks S1 and O0, which stand back to back
  40 nm apart, is not counted by sign-off's routing check and is not fixed.
- SRAM timing and power rest on the macros' typical-only Liberty, so every
  figure through a macro is an estimate. For IR, each 256x128 bank gets
  1.22 mW on top of its Liberty's 2.28 mW to reach the specification's
  3.5 mW; the other banks' Liberty power lies above their figures.
- Hold at FF has 7.7 ps of margin in func and capture (r07).
- The data layout is fixed at eight elements a scratch word, so a build with
  6 lanes, which the architecture allows, needs a new crossbar. The review's
  elaboration and bench at 6 lanes were not run.
- Mutants: 30 of 30 and 18 of 20 caught (r06). The survivors in the control
  draw change timing that the specification leaves free (a tile beat taken a
  cycle later, int8 packing writes that a later write replaces) or show only
  through the scan chains, which the RTL lacks. One survivor of another draw
  (a normalization constant of the row-sum adder) is not reached by any test.
- The RTL's assertions fire from a random two-state start before the reset
  reaches the logic, so the reset simulation runs random starts on the
  netlists only. From X in four states, RTL and netlists pass.
- The functional ports in shift, the scan ports in func and capture, and
  `ring_clk` in shift have budgets that the locked limits leave open; the
  constraints choose them, and they are not the specification's.
- Equivalence runs with the checker's control rule off, so glitches on clocks
  and resets and the crossings are not checked there (sign-off's crossings
  check covers the structure of the crossings).
- The VDD drop depends on where the M9 straps fall under the pads: half a
  strap of shift moved the early estimate from 0.83% to 1.36%.
- The quarter balance holds within 0.71%, but a change of about 30 flops in
  a single-clock unit breaks it; `make unit` fails when it does.
- The hand-off views are built by `make views` but not checked beyond their
  generation.
- The final-timing step reports the skew of every clock in every mode at SS
  and FF; the insertion delay is read only from sign-off's clock latency
  figure (445 ps in r06), not by a script of the project.

## Tools

The project needs the sign-off command `signoff` (its checks are the
sign-off) and the four tools that `tools/README.rst` lists, with their
versions and the step that each runs.
