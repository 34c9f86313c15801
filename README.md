# Jihlava-VPU

Jihlava-VPU is the vector post-processing unit that sits beside one
matrix-engine cluster of a laptop NPU. It takes int8 or int4 tiles from the
DMA engine, dequantizes them to BF16 or FP16, runs softmax, normalization and
element-wise work on eight SIMD lanes with a cross-lane FP32 reduction tree,
requantizes to int8 and hands the results to the matrix engine's operand
buffer. This repository holds one unit, implemented flat as the level `vpu` in
ASAP7 at 800 MHz, with ten SRAMs, full scan on four staggered shift clocks and
clock gating. The NPU top places four copies of it.

![Routed layout of r13-closure: the L-shaped die, the ten SRAMs and the standard-cell area](runs/r13-layout.png)

**Status: signed off.** Run r13-closure, a clean `make signoff` of commit
`131fd92`, ended SIGNOFF PASS in both sign-off configurations (`vpu` and
`vpu-shift`), and every own check passed. One check of the hand-off views
failed in that run because of a defect of the check (its tracer stopped
after eight buffers on a scan path); fixed in `4eccc36`, it passes on the
same layout. What stays open is listed below.

## Targets and results

Figures come from the release run r14-release, sign-off with the release
bars on commit `7802e1c` (tag `v1.0`), which judged the layout that the
closure run r13-closure built from commit `131fd92` and gave the same
figures. r13-closure is a clean `make signoff` (both sign-off
configurations, every check, the project's own checks and the checks of
the hand-off views); the figures of the own checks and of the path and clock
reports come from it. Records are in `runs/r13-closure.rst` and
`runs/r14-release.rst`, and sign-off's figures in `runs/signoff.csv`.

| Target | Specification | Result (r14-release, r13-closure) |
|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C), 35 ps uncertainty, 5% OCV | 1.25 ns, slack >= 0 | +26.4 ps func, +41.7 ps shift, +26.4 ps capture |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +13.6 ps at FF in every mode (+38.0 ps at SS) |
| Ring clock, shift clocks | 10 ns; 5 ns, staggered one `clk` cycle | timed in every mode and corner, slack check passes |
| Slew, capacitance, fanout; port budgets, port skew, clock slew at TT | Liberty and SDC limits; locked limits; 5% of the period; 60 ps | electrical, sdc and clocks checks pass; port skew on `clk` 36.3 ps at SS (limit 62.5), 100.9 ps on `shift_clk2` in shift (limit 250); clock slew 34.6 ps |
| Softmax, 512-element row, steady state | at most 256 cycles (64 of fill) | 237 cycles (45 of fill) |
| Size | about 50,000 cells, lanes 6 to 8 | 53,453 synthesized cells at 8 lanes; 59,820 placed with taps, trees and repair |
| Memories | 10 SRAMs | 10 |
| Outline | L, 1.5:1, notch a third of the width and 40% of the height; die box 37,950 to 38,650 um2 | 237.870 x 160.110 um (38,085 um2), core 1.499:1, notch 77.868 x 62.370 um |
| Utilization | 54% of the L-shaped core | 54.20% after the final stage (sign-off's 47.0% is over the core's bounding box) |
| Static IR drop, functional workload | 3% at 1.25 x (2.4% at 1.0 x) per rail | VDD 1.53%, VSS 1.84% |
| Static IR drop, shift workload | 2.4% at 1.0 x per rail | VDD 0.86%, VSS 0.78% |
| Power | | 40.6 mW in the functional workload, 20.7 mW in the shift window |
| DRC, LVS, routing | no marker beyond a stock block's classes; every pin on its net | drc, lvs and routing pass; no router marker; no global-route overflow |
| Equivalence, RTL match, crossings, gate simulation | pass | pass |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.0% and 98.2%; 30 of 30 and 19 of 20 |
| Pin edges, macro orientation, channels, keep-outs, layers | as planned | floorplan check passes |
| SLVT share | at most 25% of cells | 0% |
| Clock gating | at least 85% of flops behind a gate | 89.2% |
| Scan | 16 chains, 4 per shift clock, within 5% | 16 chains of 417 to 422 flops |
| Shift simulation through every chain | passes on the final netlist | passes |
| Tile-bank read to row sum; loops | at most 20 cycles; 1 and 2 cycles | 20 cycles; 1 and 2 register stages |
| Shift switching, busiest core cycle | | 9,248 toggles staggered, 26,119 with one shift clock (2.82 times) |
| Insertion delay, `clk` at SS / FF | | 427 ps / 241 ps mean; registers on the quarter trees within 31.3 ps / 26.1 ps |

## Closed and open

Closed in r13-closure: the outline at 54% of the L-shaped core with the die
box within the locked goal; no overflow at the end of global routing (a
guard stops the flow otherwise) and no router marker, S1 and O0 standing
clear of M4's wide spacing; a post-route ECO stage that repairs hold and
electrical limits in every mode at SS and FF and routes its changes; setup,
hold, slew, capacitance, fanout, port skew and clock slew in every mode and
corner; static IR drop in both workloads; drc, lvs and routing; the bench,
coverage, mutants, gate simulation, equivalence and the RTL match. The
hand-off views are built and checked (LEF pins against the DEF, the scan
chain definition against the netlist and the shift simulation, the timing
views in a top-level harness), and the shift switching with and without the
stagger is measured (doc/integration.rst, Shift current).

Open items, each with its figure and cause:

- The plan's unit positions are not enforced. The placer puts the
  reduction tree and the row accumulator by the notch's inside corner and
  among the tile banks, not in the middle of the lane array, so the gather
  and the broadcast cross the inside corner (`runs/r13-units.png`). A guide
  region for their registers emptied its box and pushed two lanes into the
  result channel (r12-tree-region), and was not adopted. Timing meets with
  the placer's choice.
- Setup is limited by logic depth: the worst paths are the lanes'
  normalization and the dequantizer's scale stage, 21 to 26 cells with under
  1% of wire delay, +26.4 ps at SS. No SLVT cell is used.
- Hold has 13.6 ps of margin at FF after the ECO's 10 ps target. The worst
  paths are adjacent registers with no cell between them; a top's flat
  timing can read a block's hold 4 to 6 ps worse.
- SRAM timing and power rest on the macros' typical-only Liberty, so every
  figure through a macro is an estimate. For IR, each 256x128 bank gets
  1.22 mW on top of its Liberty's power to reach the specification's figure.
- DRC is judged by sign-off on 82 of the die's 408 windows.
- Sign-off's rtl check rests on 20,000 random cycles for 706 of its 21,261
  compare points, and its equiv and rtl checks compare with `scan_en` low
  and the scan outputs left out. The project's equivalence step runs with
  the checker's control rule off, so glitches and crossings are not checked
  there (sign-off's crossings check covers their structure).
- Mutants: one survivor in the default draws (control 107, `pack_load` of
  the bank crossbar loading on groups whose write is off; the next even
  group always reloads it first, so only the scan chains show it; shown by
  reasoning, not by proof). In another draw (`--seed 1`), mutant 1 changes
  the row-sum adder's leading-zero count for a sum of 1, which a
  satisfiability run finds unreachable; 26 changes the ring clock
  multiplexer in shift only; 92 changes a sequencer counter whose only
  other effect is a stall, whose timing the specification leaves free (by
  reasoning). Draw `--seed 2`, run only before the new tests, left 0 (a
  rounding that is exact on the values that reach it) and 105 (a test-mode
  bypass that only scan shows).
- The data layout is fixed at eight elements a scratch word, so a build with
  6 lanes, which the architecture allows, needs a new crossbar. The review's
  elaboration and bench at 6 lanes were not run.
- The functional ports in shift, the scan ports in func and capture, and
  `ring_clk` in shift have budgets that the locked limits leave open; the
  constraints choose them, and they are not the specification's.
- The timing views bound `rst_n` and `ring_rst_n` without the clock latency,
  which a Liberty model cannot hold, so they are optimistic there by up to
  362 ps at SS; in shift they refer every arc to `clk`, so only the scan
  ports are compared in the harness in that mode. The LEF abstract is the
  die's bounding box, because the kit's technology LEF has no overlap layer,
  so a neighbour in the notch overlaps it. The GDS and SPEF views are not
  checked beyond their making.
- The shift switching figures count settled changes per core cycle without
  cell delays: no glitches, no current waveform within a cycle, and changes
  to or from an unknown value are not counted.
- The quarter balance holds within 0.71%, but a change of about 30 flops in
  a single-clock unit breaks it; `make unit` fails when it does.
- The VDD drop depends on where the M9 straps fall under the pads: half a
  strap of shift moved an early estimate from 0.83% to 1.36%.

## Release

Release 1.0 is commit `7802e1c`, tagged `v1.0`. `signoff run --release`
of both configurations (`vpu` and `vpu-shift`) on a clean checkout of it
ended SIGNOFF PASS, with the record check against r13-closure's figures
(run r14-release, `runs/r14-release.rst`). The layout is that of
r13-closure, and its hand-off views come from `make views` (listed in
`doc/integration.rst`, Hand-off views). Every item under Open items above
stays open in this release, none of them a sign-off failure.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, units, memories and main budgets |
| `doc/interface.rst` | ports, operations, data layout, bank order, ring, registers, resets, test mode |
| `doc/arithmetic.rst` | number formats, rounding, the approximations, the datapath pipelines |
| `doc/pipeline.rst` | sequencer, scoreboard, pass programs, the 20-cycle path, clock quarters |
| `doc/clocking.rst` | clocks, shift clocks, insertion delay, resets, crossings, the register handshake |
| `doc/floorplan.rst` | outline, macros, pins, power grid, IR budget, the floorplan checks |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | what the NPU top provides and receives: clocks, ring, test, power, bumps, pins, shift current and the hand-off views |
| `runs/` | the runs table (columns in `runs/README.rst`) and a record of each run that decided something |
| `tools/README.rst` | the tools behind each step, with their versions |

## Building and testing

The flow needs the installed tools that `tools/README.rst` lists, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, Yosys, KLayout's Python module and Python 3.
`build/` may be a link to a scratch folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the unit tests, synthesis, the flow through placement with the scan chains, the flow's own checks, equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF, and the floorplan and scan check |
| `make unit` | the unit testbenches (datapath against the model, ring and clock control, SRAM models, quarter balance) |
| `make gds` | the whole flow to GDS: synthesis, floorplan, placement, clock trees, routing (stopped if global routing leaves overflow), the post-route ECO, the final report |
| `make eco` | the post-route ECO stage alone, with its report in `build/vpu/eco` |
| `make views view-checks` | the hand-off views, and the checks of the LEF pins, the scan chain definition and the timing views in a top-level harness |
| `make paths clock-report` | the worst paths of each mode and the insertion delay and skew of every clock |
| `make picture unit-picture` | the layout picture and the cells by unit |
| `make own-checks` | latency and loops, SLVT and clock-gating shares, the final floorplan check, the reset simulations, the scan shift simulation and the shift switching |
| `make signoff` | everything from a clean checkout: both sign-off configurations, the own checks and the view checks |

CI runs `.ci/run`, which calls `make ci`.

## Tools

The project needs the sign-off command `signoff` (its checks are the
sign-off) and the four tools that `tools/README.rst` lists, with their
versions and the step that each runs.
