# Jihlava-VPU

Jihlava-VPU is the vector post-processing unit that sits beside one
matrix-engine cluster of a laptop NPU. It takes int8 or int4 tiles from the
DMA engine, dequantizes them to BF16 or FP16, runs softmax, normalization and
element-wise work on eight SIMD lanes with a cross-lane FP32 reduction tree,
requantizes to int8 and hands the results to the matrix engine's operand
buffer. This repository holds one unit, implemented flat as the level `vpu` in
ASAP7 at 800 MHz, with ten SRAMs, full scan on four staggered shift clocks and
clock gating, its 900 MHz speed grade (release 2.0) and its respin with
spare cells (release 1.2) in the same slot.
The NPU top places four copies of it.

![Routed layout of release 1.2 (run r33-reset-hold): release 1.0's L-shaped die, SRAMs and pins, the standard cells, and in red the 352 spare cells in 37 clusters](runs/r33-release12-spares.png)

The three releases that the project delivers, 1.0, 2.0 and 1.2, were laid
out anew in r33-reset-hold and pass sign-off there, each in both of its
configurations. They carry four mends: the ring node drops a frame that is
under way when a ring reset ends, instead of sending its tail on as a false
short frame (Clocking, Ring node); the functional assertions stay silent in
scan shift, in capture and until the resets after test mode; capture pulses
`ring_clk` two `clk` periods or more after `clk`, with the hold checks
between the two clocks kept and timed in capture (Clocking, Test protocol);
and both internal resets rise as test mode ends and hold the core, the ring
node and the port gates until the pins' resets, so that no port acts on the
state that the scan chains left (Clocking, Resets). Release 1.1's ECO,
which release 1.2 replaces, was not mended.

## Release 1.2

Release 1.2 is release 1.1's function (the saturation flag, `ID` version
0x02) synthesized and laid out anew at 800 MHz in release 1.0's slot, with
spare cells across the block for later fixes in metal alone (Release 1.2
document). It replaces release 1.1's ECO.
The synthesis is bottom-up: the lane module in a run of its own, joined as
a fixed netlist into the run of the rest, so that a change outside the
lanes leaves their cells as they are; a variant with one register added
outside the lanes brought all eight lanes back statement by statement
(r27-respin-numbers). 37 clusters of spare gates (two NAND2, two NOR2, two
inverters, an AOI22 and an OAI22 with their own tie cell), with a scan
flip-flop in every second cluster, stand on a staggered 30 um grid, LOCKED,
inputs tied and outputs open. It is built by `make GRADE=12` in
`build/vpu12`; the configurations are `vpu-12` and `vpu-12-shift`, and
`doc/release_1_2_spares.csv` lists the spares of the r33-reset-hold layout
for ECO work.

**Status: release 1.2 is signed off by sign-off's verdicts: SIGNOFF PASS
for `vpu-12` and `vpu-12-shift` in r33-reset-hold** (`make signoff` of
`3086bc3`, whose `--record` wrote their rows into `runs/signoff.csv`):
setup +53.6 ps at SS (shift; +58.6 ps in func), hold +11.9 ps at FF, port
skew of `clk` 25.6 ps at SS, static drop 1.53% / 1.57% (softmax) and
0.53% / 0.78% (shift), 40.35 and 20.70 mW, the L at 54.27% with the spares
(54.16% without). Its own checks passed (latency and loops, shares, the floorplan check and comparison, the reset runs, the shift simulation through the 16 chains with 0 misses, the shift switching with a peak ratio of 2.88, the clock report, both spare checks, with the farthest cell 19.69 um from a whole cluster), and so did the checks of its hand-off views. `signoff run --release` was not run on this
layout. The layouts of r31-mends (with the release bars in r32-release12)
and of r29-release12 and r30-release12 are superseded.

## Release 2.0

Release 2.0 is the 900 MHz speed grade of release 1.0: the same RTL,
function and `ID` (without release 1.1's saturation flag), laid out anew in
release 1.0's slot of the NPU floorplan for NPUs whose matrix-engine
clusters run at 900 MHz (Speed grade document). `clk` runs at 1.111 ns in
`func` and `capture` and at 1.25 ns in `shift`, so that the shift clocks
keep 200 MHz; every crossing and asynchronous reset is bounded to 1.111 ns.
The layout takes release 1.0's synthesis and floorplan (die, core, notch,
pins and SRAMs equal to release 1.0's) and closes the period by Vt: a
scripted step swaps the cells of failing paths to their SLVT twins, which
cost no area, within a budget under the specification's 25%, and the
flow's own repairs use no SLVT and mend no setup. It is built by `make
GRADE=900` in `build/vpu900`; the configurations are `vpu-900` and
`vpu-900-shift`.

**Status: release 2.0 is signed off by sign-off's verdicts: SIGNOFF PASS
for `vpu-900` and `vpu-900-shift` in r33-reset-hold** (`make signoff` of
`3086bc3`, with `--record`): setup +19.1 ps at SS in func and capture
(+165.7 ps in shift), hold +5.5 ps at FF (`tile_data[35]` into the tile
ingress), port skew of `clk` 18.7 ps at SS against 55.6 ps, static drop
1.72% / 1.78% (softmax) and 1.20% / 1.41% (shift), 45.90 and 37.00 mW, the L
at 54.49% within the grade's budget of 54% +- 0.5. Its own checks passed (latency and loops, shares with 5.26% SLVT, the floorplan check and comparison, the reset runs, the shift simulation through the 16 chains with 0 misses, the shift switching with a peak ratio of 2.82, the clock report), and so did the checks of its hand-off views. `signoff run
--release` was not run on this layout. The layouts of r25-release20 and
r26-release20 (commit `1769bca`) are superseded.

![Routed layout of release 2.0 (run r33-reset-hold): release 1.0's L-shaped die, SRAMs and pins, the standard cells placed and routed at 900 MHz](runs/r33-release20.png)

## Release 1.0

Release 1.0 is the unit at 800 MHz, built by `make` in `build/vpu`; its
configurations are `vpu` (softmax workload) and `vpu-shift` (shift
workload).

**Status: release 1.0 is signed off by sign-off's verdicts: SIGNOFF PASS
for `vpu` and `vpu-shift` in r33-reset-hold** (`make signoff` of
`3086bc3`, with `--record`): setup +30.8 ps at SS in func and capture
(+38.9 ps in shift), hold +11.4 ps at FF, port skew of `clk` 24.8 ps at SS
against 62.5 ps, static drop 1.53% / 1.59% (softmax) and 0.82% / 0.79% (shift),
40.50 and 20.73 mW, the L at 54.17%, drc, lvs, equivalence, gate
simulation from four start states and the goals in release 1.0's slot (die
237.870 x 160.110 um). Its own checks passed (latency and loops, shares, the floorplan check, the reset runs, the shift simulation through the 16 chains with 0 misses, the shift switching with a peak ratio of 2.81), and so did the checks of its hand-off views (LEF pins, scan chain definition, top-level harness). `signoff run --release` was not run on this
layout. The layout of r13-closure and r14-release (commit `7802e1c`) is
superseded.

![Routed layout of release 1.0 (run r33-reset-hold): the L-shaped die, the ten SRAMs and the standard cells](runs/r33-release10.png)

## Release 1.1

Release 1.1 adds the saturation flag (`STATUS` bit 2, set when the
requantizer stores a clipped int8 result) and reads `ID` version 0x02
(Interface, Registers and Saturation flag). It was made as an ECO on
release 1.0's routed database: the RTL, model and testbench changes are
patches in `eco/` that `make eco1-src` applies to a copy, and
`eco/eco1.tcl` adds the new cells to release 1.0's final database with no
release 1.0 cell moved, removed or resized (Release 1.1 change document).

**Status: release 1.1 is not signed off, and release 1.2 replaces it.**
Its configurations (`vpu-eco1`, `vpu-eco1-shift`) passed every check but
equivalence in r20-own-shift-power, r25-release20 and r29-release12:
sign-off's equiv left 82 lane registers undecided between the ECO's
netlist and the synthesis of the patched RTL (cause in r17-eco1-cause, five
attempts in `signoff/pending`). The ECO's scripts, make targets and
configurations run at commit `f350900`, on release 1.0's layout of that
commit; the mends of r31-mends are not in it, and `make signoff` and CI no
longer build it. The patches in `eco/` still make the sources that release
1.2 lays out.

| Release | Commit | Runs | Status |
|---|---|---|---|
| 1.2 | `3086bc3` (sources and layout; `9b5f940` adds its rows to `runs/signoff.csv`) | r33-reset-hold (`make signoff` of `3086bc3`); earlier layouts r31-mends, r32-release12, r29-release12, r30-release12, r28-respin-layout, r27-respin-numbers | signed off: SIGNOFF PASS `vpu-12` and `vpu-12-shift` in r33-reset-hold; release bars not run on this layout |
| 2.0 | `3086bc3` (the same) | r33-reset-hold; earlier layouts r31-mends, r25-release20, r26-release20, r22-grade-signoff, r21-grade-numbers | signed off: SIGNOFF PASS `vpu-900` and `vpu-900-shift` in r33-reset-hold; release bars not run on this layout |
| 1.0 | `3086bc3` (the same) | r33-reset-hold; earlier layouts r31-mends, r13-closure, r14-release | signed off: SIGNOFF PASS `vpu` and `vpu-shift` in r33-reset-hold; release bars not run on this layout |
| 1.1 | `f350900` (the ECO's scripts and configurations; its last sign-off r29-release12 of `9b32de6`) | r29-release12, r25-release20, r20-own-shift-power, r19-eco1-apart, r18-release11-cause, r17-eco1-cause, r16-release11 | not signed off: equiv open (82 of 6,742 registers undecided, cause found, five attempts); replaced by release 1.2 |

## Targets and results

### The layouts of r33-reset-hold

Figures come from run r33-reset-hold, `make signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record RUN_NAME=r33-reset-hold` of commit
`3086bc3` (`runs/r33-reset-hold.rst`), from sign-off's reports of each
configuration and from each release's own checks; the capture row is the
flow's own timing after the post-route ECO. The rows of all six
configurations in `runs/signoff.csv` are this run's.

| Target | Specification | Release 1.0 | Release 2.0 | Release 1.2 |
|---|---|---|---|---|
| Verdict, softmax workload | SIGNOFF PASS | PASS `vpu` | PASS `vpu-900` | PASS `vpu-12` |
| Verdict, shift workload | SIGNOFF PASS | PASS `vpu-shift` | PASS `vpu-900-shift` | PASS `vpu-12-shift` |
| Setup at SS, func / shift / capture | slack >= 0 | +30.8 / +38.9 / +30.8 ps | +19.1 / +165.7 / +19.1 ps | +58.6 / +53.6 / +58.6 ps |
| Hold at FF (every mode) and SS | slack >= 0 | +11.4 ps at FF, +33.3 ps at SS | +5.5 ps at FF, +26.7 ps at SS | +11.9 ps at FF, +32.9 ps at SS |
| Hold between `clk` and `ring_clk` in capture (flow's timing after the ECO, at FF) | slack >= 0 | `clk` to `ring_clk` 43 paths, worst +175.7 ps; `ring_clk` to `clk` 80 paths, worst +2,350.4 ps | 43 paths, +164.1 ps; 80 paths, +2,080.4 ps | 43 paths, +177.3 ps; 81 paths, +2,330.0 ps |
| Port skew of `clk` at SS in func | 5% of the period | 24.8 ps (limit 62.5) | 18.7 ps (limit 55.6) | 25.6 ps (limit 62.5) |
| Static IR drop, softmax workload, VDD / VSS | 2.4% at 1.0 x | 1.53% / 1.59% | 1.72% / 1.78% | 1.53% / 1.57% |
| Static IR drop, shift workload, VDD / VSS | 2.4% | 0.82% / 0.79% | 1.20% / 1.41% | 0.53% / 0.78% |
| Power at TT, softmax / shift window | | 40.50 / 20.73 mW | 45.90 / 37.00 mW | 40.35 / 20.70 mW |
| Cells (sign-off's count, buffers and ties aside) | about 50,000 | 52,748 (52,870 synthesized) | 52,748 | 53,769 (53,791 in the joined synthesis) |
| Outline | release 1.0's slot, die 37,950 to 38,650 um2 | 237.870 x 160.110 um (38,085 um2) | the same | the same |
| Utilization of the L | 54% (+- 0.5 after the final stage) | 54.17% | 54.49% | 54.27% with the 35.5 um2 of spares, 54.16% without |
| Coverage lines / branches; mutants all / control | 90%, 90%; 85%, 70% | 98.04% / 98.24%; 30 of 30, 19 of 20 | the same | 98.06% / 98.27%; 30 of 30, 20 of 20 |
| DRC, LVS, routing, equivalence, RTL match, crossings, gate simulation | pass | pass | pass | pass |
| Own checks | pass | pass (shift switching peak ratio 2.81; SLVT 0%) | pass (peak ratio 2.82; SLVT 5.26%) | pass (peak ratio 2.88; SLVT 0%; spares within 19.69 um) |

### The signed-off layouts before the mends (superseded)

These layouts were signed off before the mends; r33-reset-hold's replace
them, and they have the faults that the mends remove (ring node,
assertions in test mode, hold cut in capture, ports after test mode). Figures come from run r25-release20, a clean `make signoff THREADS=10
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record` of commit `3de7e93`: the three
releases' databases built, the six sign-off configurations (`vpu`,
`vpu-shift`, `vpu-eco1`, `vpu-eco1-shift`, `vpu-900`, `vpu-900-shift`), the
project's own checks of each release and the checks of each release's
hand-off views (those of releases 1.0 and 1.1 again after a fix of the
harness, see Closed and open). Release 1.0's synthesis and final DEF and
release 1.1's final DEF are byte for byte those of a rebuild of
r20-own-shift-power's commit, and their figures are r20's (and r18's,
r16's, r13's and r14's before it); release 1.0's figures, where they differ
from release 1.1's, follow in brackets. Release 2.0's sign-off figures and
layout picture equal those of r22-grade-signoff. Records
are in `runs/r25-release20.rst`, `runs/r26-release20.rst`,
`runs/r22-grade-signoff.rst`,
`runs/r21-grade-numbers.rst`, `runs/r20-own-shift-power.rst`,
`runs/r16-release11.rst` and `runs/r14-release.rst`; their rows of
`runs/signoff.csv` were replaced by r33-reset-hold's.

Release 1.2's column comes from r29-release12, the clean `make signoff`
of commit `9b32de6`, with its own checks and view checks; r28-respin-layout
has the figures of the layouts before it.

| Target | Specification | Release 1.1 (r25-release20) [release 1.0] | Release 2.0 (r25-release20) | Release 1.2 (r29-release12) |
|---|---|---|---| --- |
| Core clock, setup at SS (0.63 V, 100 C), 35 ps uncertainty, 5% OCV | 1.25 ns, slack >= 0 [2.0: 1.111 ns in func and capture, 1.25 ns in shift] | +26.4 ps func, +41.8 ps shift, +26.4 ps capture [+26.4, +41.7, +26.4] | +21.1 ps func, +170.1 ps shift, +21.1 ps capture | +44.4 ps func, +60.7 ps shift, +44.4 ps capture |
| Hold at FF and SS, 8 ps uncertainty | slack >= 0 | +11.0 ps at FF in func (the ECO's path from the core reset's last synchronizer stage into the saturation flag), +13.6 ps in shift and capture; +38.0 ps at SS [+13.6 ps at FF in every mode] | +11.4 ps at FF in every mode, with the SLVT cells in place; +28.5 ps at SS | +9.5 ps at FF in every mode (`u_config.core_error` into a scan input); +28.3 ps at SS |
| Ring clock, shift clocks | 10 ns; 5 ns, staggered one `clk` cycle | timed in every mode and corner, slack check passes | timed in every mode and corner, slack check passes | timed in every mode and corner, slack check passes |
| Slew, capacitance, fanout; port budgets, port skew, clock slew at TT | Liberty and SDC limits; locked limits; 5% of the period; 60 ps | electrical, sdc and clocks checks pass; port skew on `clk` 36.5 ps at SS (limit 62.5), 101.0 ps on `shift_clk2` in shift (limit 250); clock slew 34.6 ps [36.3, 100.9, 34.6] | electrical, sdc and clocks checks pass; port skew 109.6 ps on `shift_clk2` in shift (limit 250); clock slew 36.8 ps | electrical, sdc and clocks checks pass; port skew on `clk` 17.4 ps at SS, 99.9 ps on `shift_clk2` in shift; clock slew 35.0 ps |
| The ECO (release 1.1's own targets) | no placed cell moved; cells added and nets rerouted within the plan's 1,000 and 2,000; every frozen item kept | 0 moved, 161 added (9 flip-flops, 152 gates), 0 removed, 0 resized, 456 nets rerouted; ports, placement, clock trees (9 new sinks), pins, pin order, outline, M8 and M9 unchanged | - | - |
| The new path, requantizers to the register block | one cycle, registered where needed | +522 ps setup at SS and +157 ps hold at FF in func, no register added | - | timed with the whole layout, not reported apart |
| Softmax, 512-element row, steady state | at most 256 cycles (64 of fill) | 237 cycles (45 of fill) | 237 cycles (45 of fill), 263 ns | 237 cycles (45 of fill) |
| Size | about 50,000 cells, lanes 6 to 8 | 8 lanes; release 1.0's 53,453 synthesized cells plus the ECO's 161; 59,981 placed with taps, trees and repair [59,820] | release 1.0's 53,453 synthesized cells; 60,330 placed with taps, trees and repair | 8 lanes; 53,782 cells in the joined synthesis; 60,247 in the final netlist with trees, repair and 352 spare cells |
| Memories | 10 SRAMs | 10 | 10 | 10 |
| Outline | L, 1.5:1, notch a third of the width and 40% of the height; die box 37,950 to 38,650 um2 [2.0: release 1.0's die 237.870 x 160.110 um and core box 36,384.8 um2] | 237.870 x 160.110 um (38,085 um2), core 1.499:1, notch 77.868 x 62.370 um, as release 1.0 | release 1.0's: die, core box 36,384.75 um2, notch, pins and SRAMs equal to release 1.0's final DEF | release 1.0's: die, rows, notch, pins and SRAMs equal to release 1.0's final DEF |
| Utilization | 54% of the L-shaped core [2.0: 54% +- 0.5, about 93 um2 over release 1.0] | 54.26% after the ECO [54.20%] (sign-off's 47.0% is over the core's bounding box) | 54.44%, 73 um2 of cells over release 1.0 | 54.30% with 35.5 um2 of spares, 54.18% without |
| Static IR drop, functional workload | 3% at 1.25 x (2.4% at 1.0 x) per rail [2.0: at 900 MHz, SRAMs at 9/8 of their figures] | VDD 1.53%, VSS 1.83% [1.53%, 1.84%] | VDD 1.71%, VSS 2.22% | VDD 1.52%, VSS 1.58% |
| Static IR drop, shift workload | 2.4% at 1.0 x per rail | VDD 0.86%, VSS 0.78% [0.86%, 0.78%] | VDD 1.19%, VSS 1.44% (every SRAM topped up to its speed-grade figure) | VDD 0.63%, VSS 0.75% |
| Power | | 40.3 mW in the functional workload, 20.7 mW in the shift window [40.6, 20.7] | 45.7 mW in the functional workload, 36.9 mW in the shift window (27.5 mW of it the SRAMs, 20.9 mW of those the top-up) | 40.3 mW in the functional workload, 20.7 mW in the shift window |
| DRC, LVS, routing | no marker beyond a stock block's classes; every pin on its net | drc, lvs and routing pass; no router marker | drc, lvs and routing pass; no router marker | drc, lvs and routing pass; no router marker |
| Equivalence, RTL match, crossings, gate simulation | pass | **equiv open** (82 registers undecided); the patched RTL equals its own synthesis; rtl, crossings and gate simulation pass [all pass] | all pass | all pass, with the spare cells in the final netlist |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.05% and 98.26%; 30 of 30 and 19 of 20 [98.0%, 98.2%; the same] | 98.02% and 98.23%; 30 of 30 and 19 of 20 | 98.05% and 98.26%; 30 of 30 and 19 of 20 (release 1.1's patched copy) |
| Pin edges, macro orientation, channels, keep-outs, layers | as planned | floorplan check passes | floorplan check passes | floorplan check passes |
| SLVT share | at most 25% of cells | 0% | 4.90% (2,955 of 60,330 cells; RVT 35,461, LVT 21,914) | 0% (RVT 45,557, LVT 14,690) |
| Clock gating | at least 85% of flops behind a gate | 89.2% (6,016 of 6,742; the clip flags sit behind their requantizers' gates) | 89.2% (6,008 of 6,733) | 89.2% (6,016 of 6,742; the 19 spare flip-flops, on no clock, not counted) |
| Scan | 16 chains, 4 per shift clock, within 5% | 16 chains of 419 to 422 flops [417 to 422] | 16 chains of 417 to 422 flops | 16 chains of 419 to 422 flops; the spare flip-flops on none |
| Shift simulation through every chain | passes on the final netlist | passes on the ECO's netlist with its chain definition | passes on the final netlist with its chain definition | passes on the final netlist with its chain definition |
| Tile-bank read to row sum; loops | at most 20 cycles; 1 and 2 cycles | 20 cycles; 1 and 2 register stages | 20 cycles; 1 and 2 register stages | 20 cycles; 1 and 2 register stages |
| Shift switching, busiest core cycle | | 9,324 toggles staggered, 26,701 with one shift clock (2.86 times); 27.4 and 78.5 mW scaled to release 1.1's own 20.74 mW [9,248, 26,119, 2.82; 27.5 and 77.6 mW scaled to release 1.0's own 20.72 mW] | 9,244 toggles staggered, 26,206 with one shift clock (2.83 times); 48.7 and 138.0 mW scaled to the grade's own 36.87 mW, 20.9 mW of which is the SRAM top-up; net switching 5.7 and 15.4 mW | 9,279 toggles staggered, 26,171 with one shift clock (2.82 times); 27.1 and 76.5 mW scaled to release 1.2's own 20.66 mW; net switching 5.8 and 15.6 mW |
| The ECO's incremental global route | no overflow [2.0: the flow's global route] | 0 | 0 | - (the layout's own global route: no overflow) |
| Insertion delay, `clk` at SS / FF | | not measured again; the ECO adds sinks to existing leaf nets only [427 ps / 241 ps mean] | 423 ps / 238 ps mean | 412 ps / 236 ps mean |

## Closed and open

Closed after r33-reset-hold, in the bench's cases alone (no RTL change):
the eltwise run's last segment adds FP16 sums that sit on a rounding tie
but for the top bit of the lane's sticky field (significand bit s - 7 of
the smaller addend, with scalars s = 7 to 12 binades below values near 1
of both signs, in every lane; `sticky_boundary` in `model/gen_cases.py`).
With that bit left out of the sticky bit, `test=eltwise` misses 12 result
words, in all eight lanes; the RTL passes sign-off's bench, coverage and
mutant checks (`make bench`). The layouts, their gate simulations and every
figure below are r33-reset-hold's, from the cases before this one.

Closed in r33-reset-hold (`make signoff` of `3086bc3`): releases 1.0, 2.0
and 1.2 are laid out with the mends and pass sign-off, each in both
configurations. Both internal resets rise as test mode ends and hold the
core, the ring node and the port gates until the pins' resets, so that the
bench's `test=shift` on each final netlist takes no result word between
test mode and the reset (gatesim from four start states; two tests that
fail on the synchronizer before the mend). The quarter multiplexers hang on
one `clk` net with one delay for them, and the core reset synchronizer is
delayed to the quarters: release 2.0's port skew of `clk` is 18.7 ps
against 55.6 ps, and its L 54.49% within its budget. The shift workload's
power and static drop are measured in all three releases again.

Closed in r31-mends (`make signoff` of `6a39ad0`): the ring node drops a
frame that is under way when a ring reset ends, or whose byte 0 is sampled
while the reset acts (two new ring unit tests, both failing on the ring
node before the mend); no functional assertion fires in scan shift, in
capture or before the resets after test mode (a new test of the top in
shift with the lane pipeline busy, failing on the RTL before the mend);
capture pulses `ring_clk` two `clk` periods or more after `clk`, the hold
checks between the two clocks stay in capture and are met in all three
layouts, the flow's capture timing stops when either direction has no hold
check (seen to fail on the previous `crossing.sdc`), and the shift
simulation captures in the same order. Release 1.2 is laid out anew with the mends and passes sign-off in both configurations. The Interface,
Arithmetic and Clocking documents' two false statements and eight open
points are settled (documents only).

Open after r33-reset-hold, each with its figure and cause:

- `signoff run --release` (the release bars) was not run on r33's layouts;
  the last release-bar runs were r32-release12 (release 1.2, r31's layout),
  r26-release20 (release 2.0) and r14-release (release 1.0), all on layouts
  that r33 supersedes.
- After a test-mode session with no capture, `ring_clk` has had no edge in
  test mode, so `ring_rst` rises on its first edge after test mode and the
  ring node takes that one edge from the shifted state (Clocking, Resets);
  the bench and `tests/shift_mode` always capture, so no test covers it.
- The post-route ECO's hold margin is now 5 ps in every release, and
  release 2.0's sign-off hold is +5.5 ps at FF on an input port
  (`tile_data[35]`), under the 4 to 6 ps by which a top's flat timing can
  read a block's hold worse. At a 10 ps margin the ECO took release 1.0's L
  over its budget (trial 3 of r33-reset-hold).
- The ECO's hold repair adds many more buffers than endpoints under its
  margin: 831 buffers for 23 endpoints in trial 3, 1,137 cells in release
  2.0's layout. The cause was not analysed; the repair times both corners
  in one session, where a generated clock's latency can mix the corners.
- The tree builder put the quarter multiplexers on two or three `clk` nets
  in every r33 layout; the tree stage moves them onto quarter 0's net after
  the tree is built. The core reset synchronizer's target is the median of
  a sample, the 48 registers nearest the root of each quarter's tree.
- Release 2.0's post-route ECO may take setup down to the grade's routed
  target of 5 ps (in r33 the flow read +9.6 ps after it, and sign-off +19.1
  ps); releases 1.0 and 1.2 allow 2 ps of loss below 25 ps.
- The test of the top in shift (`tests/shift_mode`): under its stimulus the
  crossbar's and row accumulator's checks before the mend never fired; it
  tells them apart only by reading the units' reset-cycle counters, which
  must be 0 in test mode. `scan_in` does not reach the state in RTL
  simulation, which has no scan muxes, and it runs one seed.
- The case for the top bit of the lane's sticky field is FP16 alone. By
  reasoning on the lane's alignment, BF16 operands (8-bit significands)
  never put an element-wise sum on such a tie, so no BF16 element-wise
  result shows a fault there; a BF16 softmax, whose subtraction rounds to
  F19 before the exponent, was not examined, and the new case has not run
  in gate simulation.
- Capture timing relies on the tester keeping the protocol's gap: `ring_clk`
  rising two `clk` periods or more after the last `clk` rise. The hold check
  from `clk` to `ring_clk` is timed on the common edge, stricter than the
  protocol. The shift simulation evaluates the capture without delays, `clk`
  first, then `ring_clk` on the state that `clk` left.
- The outline is release 1.0's slot for every netlist. The mended netlist
  of r31 alone would take a core of 232.848 x 155.250 um at 54%; in the
  slot release 1.0's final L is 54.17% full (r33).
- The project's grid check (`grid M5 widths` in the floorplan check) covers
  the M5 rule that sign-off's drc found; other layers' width rules are
  left to sign-off's drc, which ran on 82 of the die's 408 windows.
- The Integration document's figures of release 1.0 (insertion delay, shift
  switching, hand-off views) are those of r13-closure's layout, release
  2.0's of r25-release20 and release 1.2's of r29-release12; they were not
  measured again on r33's layouts.

Closed in release 1.2 (r29-release12, a clean `make signoff` of `9b32de6`
that ended with status 0, and with the release bars in r30-release12): release 1.1's function synthesized bottom-up and
laid out anew in release 1.0's slot, with the eight lanes of the joined
netlist unchanged by a register added outside them; 37 clusters of spare
cells, LOCKED and unmoved from the insertion to the final layout, tied,
open, within 19.67 um of every placed cell; setup, hold, slew, capacitance,
fanout, port skew and clock slew in every mode and corner; static IR drop
in both workloads; drc, lvs and routing; the bench of the patched copy,
coverage, mutants, equivalence and the RTL match with the spares in the
netlist, crossings and gate simulation; the L at 54.30% with the spares;
the own checks and the hand-off views and their checks. The same run is
the first whole `make signoff` with the view-check harness fix of
`817c9cc`: the view checks of all four releases passed in it, release 1.0's
synthesis and final DEF and release 1.1's final DEF came out byte for byte
as in r25-release20, and release 2.0's figures equal r25-release20's.

Closed in release 2.0 (r22-grade-signoff, again in r25-release20, and with
the release bars in r26-release20): the
900 MHz grade of release 1.0's RTL in release 1.0's slot, with setup, hold,
slew, capacitance, fanout, port skew and clock slew in every mode and
corner, hold at FF with the SLVT cells in place (66 of them flip-flops);
SLVT at 4.90%, by the budgeted swap step alone; the outline, SRAMs and pins
equal to release 1.0's and the L at 54.44%, within the area budget; static
IR drop in both workloads on the speed grade's SRAM basis; drc, lvs and
routing; the bench, coverage, mutants, equivalence, the RTL match,
crossings and gate simulation; the own checks (latency and loops, shares,
floorplan check and comparison, reset simulations, the shift simulation
through the 16 chains, shift switching, clock insertion and skew) and the
hand-off views and their checks. Release 1.0's synthesis and final DEF in
r25-release20 are byte for byte those of a rebuild of r20-own-shift-power's
commit `d4913a1`, and release 1.1's ECO too. The top-level harness of the
view checks takes `crossing.sdc`'s default bound when a mode file sets
none (commit `817c9cc`), so release 1.0's and 1.1's view checks run again
after the crossing bound became a variable.

Closed in release 1.1 (r16-release11, again in r18-release11-cause): the saturation flag and the new
`ID` as an ECO on release 1.0's frozen database, with no release 1.0 cell
moved, removed or resized and every frozen item kept; the new path across
the die without an extra register; setup, hold, slew, capacitance, fanout,
port skew and clock slew in every mode and corner; static IR drop in both
workloads; drc, lvs and routing; the bench (eleven runs, among them
`test=saturation` with the review's cases), coverage, mutants, gate
simulation, the RTL match and crossings on the ECO's netlist; the reset and
shift simulations and the shift switching on the ECO's netlist with its
chain definition; release 1.1's hand-off views and their checks. Release
1.0 rebuilt from the same sources gives r13-closure's database and figures
again, and its configurations end SIGNOFF PASS. Closed in
r18-release11-cause: the ECO script reports its incremental global route's
overflow and stops on any (0), release 1.1's shift switching scales to its
own shift power, and the project's equivalence proves the patched RTL equal
to its own synthesis. Closed in r20-own-shift-power: release 1.0's own
checks follow its shift sign-off and scale the shift switching to that
run's power, as the Integration document's tables do.

Open items from before r31-mends, each with its figure and cause (figures of the layouts that they name):

- Release 1.2's spare budget: the L takes 54.30% with the spares, and the
  layouts' growth in repairs varies by some 30 um2 from one layout to the
  next with the same settings (r28-respin-layout), so the XOR2 and the
  buffer that the plan adds where the budget allows were left out, and the
  post-route ECO repairs hold to 5 ps, not release 1.0's 10 ps. Sign-off
  read hold 1.8 ps below the router at FF on the layout of `45e0e2a`.
- Release 1.2's farthest cell from a whole cluster is 19.67 um against the
  check's 20 um: cells in the row below T3 and P1 sit between the grid's
  rows. A cluster centre moved by 3 um in a channel's mouth took one cell
  to 21.72 um (r28-respin-layout).
- Release 1.2's placed timing at SS with ideal clocks was -72.7 ps
  (r27-respin-numbers), 5.8% of the period against the plan's about 5%, on
  one path inside lane 4 whose twin in lane 2 met; the routed layouts meet
  setup with 37 to 46 ps.
- Release 1.2's own equivalence of the joined netlist with the RTL (the
  project's `equivalence`, with the synthesis stages) is not defined for a
  bottom-up synthesis, whose two runs each have stages of their own;
  sign-off's equiv and rtl checks cover the final netlist against the
  joined synthesis and the RTL.
- The build folders of r20-own-shift-power and r22-grade-signoff were lost
  with a machine restart (r23-release20). Release 1.0's byte-for-byte
  comparison in r25-release20 is against a rebuild of r20's commit at the
  same thread count; release 2.0's layout is compared with r22's by every
  sign-off figure and by its picture, equal byte for byte, not by its DEF.
  r25-release20's record gives the files' SHA-256 sums for the next
  comparison.
- Release 2.0's static drop in the softmax workload is 2.22% on VSS against
  the 2.4% limit at 1.0 times (r22-grade-signoff, r25-release20), the
  closest margin of the grade; the grid is release 1.0's and was not changed.
- Release 2.0's hold is +11.4 ps at FF, on adjacent registers with no cell
  between them; a top's flat timing can read a block's hold 4 to 6 ps
  worse. Its setup is +21.1 ps at SS, and the flow's own timing reads it
  10 ps lower.
- Release 2.0's shift-workload IR takes every SRAM at its speed-grade figure
  as if accessed every 1.111 ns cycle, although the SRAMs run on 200 MHz
  shift clocks then: an estimate from above, which also inflates the
  scaled shift switching (20.9 mW of the 36.9 mW shift power is that
  top-up).
- Every release takes the strip between S1, O0 and the notch at 20% and
  lets global routing use 90% of M6's tracks and 80% of M4's (Floorplan
  document). The
  floorplan comparison of releases 2.0 and 1.2 with release 1.0 checks die,
  rows, pins and SRAMs only, not blockages, tracks, tap cells or the grid.
- No second candidate netlist (a synthesis at 1.111 ns) was placed: the
  numbers of release 1.0's own layout showed it closes with 15% SLVT and
  no area, so the plan's judgement at placement covered one candidate.
- The flow's repairs in the grade keep SLVT out by their dont-use list and
  by switching their Vt swaps off: in a first run, a repair's Vt swap put
  928 SLVT cells in although SLVT was on the dont-use list, so the list
  alone does not hold them out.
- Incremental builds: a floorplan stage redone with an identical result
  removes the later stages' databases while their stamps stay current, and
  the next stage then stops on a missing input. A clean build is not
  affected; delete the placement stamp after such a rerun.
- Release 1.0's shift configuration said that the SRAMs' Liberty gives 2.28
  mW in both workloads; in the shift window it gives 0.666 mW. With the
  256x128 banks' top-up that is still above the same energy an access at
  200 MHz (0.3 to 0.875 mW), and release 1.0's figures are unchanged; the
  comment was corrected.
- Release 1.1 (at commit `f350900`, not built since): sign-off's equiv leaves 82 of 6,742 registers undecided, all
  in the stage-1 product registers (`u_lane.s1_wide`) of lanes 2 to 7. The
  ECO's netlist keeps release 1.0's lane products, and the synthesis of the
  patched RTL builds those of lanes 2 to 7 otherwise. Cause (r17-eco1-cause,
  Release 1.1 change document): synthesis fixes the gates in front of each
  product's operands before it builds operators, where release 1.0's record
  of choices does not reach, and that choice changes with every register
  that a variant adds, while order, names, timing and logic without
  registers leave it. Attempts: a plain synthesis (89 undecided), operators
  built like release 1.0's (82), four times the check's time (82), the
  nine registers as kit flip-flops or in modules kept apart, and the nine
  registers in a module synthesized in a run of its own with the design
  around it as a black box (r19-eco1-apart: the black box moves four lanes
  as one register does, and the clip decode's new compares move six); in
  each the lanes still change. What limits it: the change needs its nine
  registers and its clip decode, and the frozen placement keeps release
  1.0's products. The rtl check proves
  the ECO's netlist against the patched RTL apart from 705 compare points
  that rest on 20,000 random cycles, as for release 1.0, and the project's
  equivalence proves the patched RTL against its own synthesis.
- Release 1.1: no own check proves the ECO's final netlist directly against the patched
  RTL: that run ended undecided with the hints of another synthesis, whose
  registers the checker could not pair, and was replaced by the proof of
  the patched RTL against its own synthesis. A reference in words, tried by
  hand in r19-eco1-apart, is refused for the design's muxed clocks.
- Release 1.1's worst hold (at `f350900`) is +11.0 ps at FF, on the ECO's path from the
  core reset's last synchronizer stage into the saturation flag, which
  sign-off reads 4.8 ps below the flow's timing; release 1.0's +13.6 ps
  elsewhere is unchanged.
- A saturation qualifier without the write flag behaves as the design does
  (the int8 flag is set only on an operation's last pass, which always
  writes), so no test tells them apart; shown by a bench run on such a copy
  and by reading the sequencer, not by proof.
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
- Hold has 13.6 ps of margin at FF in release 1.0 after the repair stage's
  10 ps target. The worst paths are adjacent registers with no cell between
  them; a top's flat timing can read a block's hold 4 to 6 ps worse.
- SRAM timing and power rest on the macros' typical-only Liberty, so every
  figure through a macro is an estimate. For IR, each 256x128 bank gets
  1.22 mW on top of its Liberty's power to reach the specification's figure.
- DRC is judged by sign-off on 82 of the die's 408 windows.
- Sign-off's equiv and rtl checks compare with `scan_en` low and the scan
  outputs left out. The project's equivalence step runs with the checker's
  control rule off, so glitches and crossings are not checked there
  (sign-off's crossings check covers their structure).
- Mutants: one survivor in the default draws of both releases (control 107,
  `pack_load` of the bank crossbar loading on groups whose write is off;
  the next even group always reloads it first, so only the scan chains show
  it; shown by reasoning, not by proof). In another draw of release 1.0
  (`--seed 1`), mutant 1 changes the row-sum adder's leading-zero count for
  a sum of 1, which a satisfiability run finds unreachable; 26 changes the
  ring clock multiplexer in shift only; 92 changes a sequencer counter whose
  only other effect is a stall, whose timing the specification leaves free
  (by reasoning). Draw `--seed 2`, run only before later tests, left 0 (a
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
- The quarter balance holds within 0.71% in release 1.0 (not measured again
  for release 1.1, which adds two or three flops a quarter), but a change of about 30 flops in
  a single-clock unit breaks it; `make unit` fails when it does.
- The VDD drop depends on where the M9 straps fall under the pads: half a
  strap of shift moved an early estimate from 0.83% to 1.36%.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the design, units, memories and main budgets |
| `doc/interface.rst` | ports, operations, data layout, bank order, ring, registers (with release 1.1's saturation flag), resets, test mode |
| `doc/arithmetic.rst` | number formats, rounding, the approximations, the datapath pipelines |
| `doc/pipeline.rst` | sequencer, scoreboard, pass programs, the 20-cycle path, clock quarters |
| `doc/clocking.rst` | clocks, shift clocks, insertion delay, resets, the test protocol, crossings, the register handshake, the ring node |
| `doc/floorplan.rst` | outline, macros, pins, power grid, IR budget, the floorplan checks |
| `doc/eco.rst` | release 1.1's change and its ECO plan: RTL change, clip table, layout steps, frozen table and targets, tests (the ECO runs at commit `f350900`) |
| `doc/design_review.rst` | review findings of the plan, of release 1.1's change, of the speed grade's plan and of the respin's plan, fixes and the tests that cover them |
| `doc/integration.rst` | what the NPU top provides and receives: clocks, ring, test, power, bumps, pins, shift current and the hand-off views of both releases, and what the 900 MHz grade and the respin change |
| `doc/release_1_2.rst` | release 1.2, the respin with spare cells: targets, the bottom-up synthesis and its lane comparison, the spare cells, their budget and use in an ECO, the checks |
| `doc/release_1_2_spares.csv` | the spare cells of release 1.2's final layout for ECO work, generated by `checks/spare_table.py` |
| `doc/speed_grade.rst` | release 2.0, the 900 MHz grade: targets, the plan from the numbers of release 1.0's layout, the SLVT swap, the area and IR budgets and how the grade is built |
| `runs/` | the runs table (columns in `runs/README.rst`) and a record of each run that decided something |
| `tools/README.rst` | the tools behind each step, with their versions |

## Building and testing

The flow needs the installed tools that `tools/README.rst` lists, the
sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, Yosys, KLayout's Python module and Python 3.
`build/` may be a link to a scratch folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the unit tests, synthesis, the flow through placement with the scan chains, the flow's own checks (among them the hold checks between `clk` and `ring_clk` in capture), equivalence of the placed netlist with the RTL, sign-off's early run on the placed DEF, and the floorplan and scan check; release 2.0's two configurations read, and its floorplan comparison failing on a moved SRAM and a moved pin of release 1.0's placed layout; release 1.2's two configurations read, its bottom-up synthesis, the lane comparison against the variant and its failing on a resized lane cell; beside them, sign-off's lock, design and bench checks of release 1.2's patched copy of the sources, with release 1.2's configuration |
| `make unit` | the unit testbenches (datapath against the model, ring and clock control, the top in scan shift with the lane pipeline busy and the assertions on, then its resets and quiet ports after test mode, SRAM models, quarter balance) |
| `make gds` | release 1.0's whole flow to GDS: synthesis, floorplan, placement, clock trees, routing (stopped if global routing leaves overflow), the post-route repair stage, the final report |
| `make eco` | the post-route repair stage alone, with its report in `build/vpu/eco` |
| `make eco1-src` | release 1.1's patched copy of the sources in `build/eco1/src`, which release 1.2 lays out |
| `make eco1`, `eco1-synth`, `eco1-unit`, `eco1-bench`, `eco1-paths`, `eco1-equivalence`, `eco1-cause`, `eco1-views`, `eco1-view-checks`, `eco1-picture`, `eco1-own-checks` | release 1.1's ECO on release 1.0's final database and its checks, in `build/eco1`; they run at commit `f350900`, on release 1.0's layout of that commit, and are not part of `make signoff` or CI (Release 1.1) |
| `make views view-checks` | the hand-off views of release 1.0, and their checks (LEF pins, scan chain definition, timing views in a top-level harness) |
| `make paths clock-report` | the worst paths of each mode and the insertion delay and skew of every clock |
| `make picture unit-picture` | the layout picture and the cells by unit |
| `make own-checks` | latency and loops, SLVT and clock-gating shares, the final floorplan check, the reset simulations, the scan shift simulation and the shift switching |
| `make GRADE=900 TARGET`, `make vpu900-TARGET` | release 2.0's targets in `build/vpu900`: `gds`, `views`, `view-checks`, `own-checks`, `paths`, `clock-report`, `picture`, `check-final`, `compare-floorplan` (the final DEF against release 1.0's), `numbers` (release 1.0's layout at 1.111 ns and swapped to SLVT), `ir-estimate` (the early drop at 900 MHz), `grade-signoff` (both configurations, own checks, view checks) |
| `make GRADE=12 TARGET`, `make vpu12-TARGET` | release 1.2's targets in `build/vpu12`: `synth` (the lane run, the rest's run and the joined netlist), `lane-variant` and `lane-compare-faults` (the lanes against a variant with a register outside them, and the comparison failing on a resized lane cell), `gds` (with `SPARES=0` the layout without spares), `views`, `view-checks`, `check-spares`, `check-spares-faults`, `spare-table`, `respin-picture`, `check-final`, `compare-floorplan`, `respin-signoff` (both configurations, own checks, view checks) |
| `make signoff` | everything from a clean checkout: the databases of releases 1.0, 2.0 and 1.2 (releases 2.0 and 1.2 laid out side by side), their six sign-off configurations, the own checks and the view checks of each |

CI runs `.ci/run`, which calls `make ci`.

## Tools

The project needs the sign-off command `signoff` (its checks are the
sign-off) and the four tools that `tools/README.rst` lists, with their
versions and the step that each runs.
