r13-closure
===========

``make signoff THREADS=10 SIGNOFF_ARGS=--record RUN_NAME=r13-closure`` in a
fresh clone of commit ``131fd92`` beside the project (so that sign-off's
lock check compares the locked limits): synthesis, floorplan, placement,
clock trees, routing, the post-route ECO, the final report, the GDS merge
and the hand-off views, then the whole sign-off of both configurations
(``vpu`` 35 minutes, ``vpu-shift`` 30 minutes at ``-j 10``), the project's
own checks and the checks of the views. ``make paths clock-report`` and the
pictures were run on the clone's final database afterwards.

Both configurations end SIGNOFF PASS:

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote its figures with
``--record`` (committed as ``8658346``). Nothing is listed as pending.

What changed since r11
----------------------

The ECO stage's margin went from 5 to 10 ps of hold at FF, because a
block's hold reads 4 to 6 ps worse in a top's flat timing than alone and
sign-off read one ring input 3.8 ps below the flow's timing. The ECO stage
now decides from each mode and corner timed in a session of its own. The
grid script stops on any supply shape cut off from the grid. The bench has
the new cases for the mutant survivors, and the RTL's assertions wait for
four cycles of reset (the synthesized netlist is byte-identical to r08's).

Flow
----

Global routing ended with no overflow (13 tracks after its fifth extra
iteration, none after the sixth, and none after each incremental route
that followed), and the router left no marker. The ECO stage found hold at
FF below its margin (+6.5 ps in func and capture, +8.0 ps in shift), added
1,084 cells (hold buffers) and resized 208, routed 2,533 nets again and
left no marker.

.. list-table::
   :header-rows: 1

   * - ECO, flow timing (ps)
     - Setup SS before / after
     - Hold FF before / after
   * - func
     - 19.1 / 19.1
     - 6.5 / 14.3
   * - shift
     - 29.6 / 29.6
     - 8.0 / 14.3
   * - capture
     - 19.1 / 19.1
     - 6.5 / 14.3

Results
-------

.. image:: r13-units.png

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - r11-strip-density
     - r13-closure
   * - Setup WNS at SS, func / shift / capture
     - +27.2 / +41.7 / +27.2 ps
     - +26.4 / +41.7 / +26.4 ps
   * - Hold WNS at FF, every mode (SS)
     - +11.5 ps (+31.5)
     - +13.6 ps (+38.0)
   * - IR drop, func workload, VDD / VSS
     - 1.84% worst
     - 1.53% (10.7 mV at P1) / 1.84% (12.9 mV)
   * - IR drop, shift workload, VDD / VSS
     - not run
     - 0.86% (6.0 mV) / 0.78% (5.5 mV)
   * - Power, func / shift window
     - 40.6 mW / not run
     - 40.6 mW / 20.7 mW
   * - Utilization of the L (floorplan check, final stage)
     - 54.01%
     - 54.20%
   * - Placed cells, cell area
     - 59,029, 7,785 um2
     - 59,820, 7,847 um2
   * - Clock slew at TT; port skew, ``clk`` at SS and ``shift_clk2`` in shift; latency
     - 34.6 ps; 36.3 ps and 100.9 ps; 448 ps
     - 34.6 ps; 36.3 ps (limit 62.5) and 100.9 ps (limit 250); 448 ps
   * - drc (82 of 408 windows), lvs, routing
     - pass
     - pass (41,117 markers in the 19 rules that stock blocks break, not judged)
   * - Coverage, lines / branches
     - not run
     - 98.0% / 98.2%
   * - Mutants, all / control
     - not run
     - 30 of 30 / 19 of 20 (survivor 107)
   * - bench, gatesim, equiv, rtl, crossings, structure
     - not run
     - pass (rtl: 706 of 21,261 compare points by 20,000 random cycles)

Worst paths
-----------

From ``make paths`` on the final database. The flow's timing reads about
7 ps less setup slack than sign-off at SS (+19.1 against +26.4 ps) and
0.6 ps more hold slack at FF (+14.2 against +13.6 ps). Capture repeats func
row for row.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ps)
     - Start point to end point
     - Dominated by
   * - func setup SS
     - 19.1
     - ``g_lane[6].u_lane.s4_work[14]`` to ``s5_significand[9]``
     - logic depth: 24 cells, 1,141 ps of cells, 6 ps of wire
   * - func setup SS
     - 19.5
     - ``u_bank_xbar.g_flight[2].x_data[0]`` to ``u_dequant.s1_x[47]``
     - logic depth: 26 cells, 1,122 ps, 5 ps of wire
   * - func setup SS
     - 21.4
     - ``u_bank_xbar.zero_point[1]`` to ``u_dequant.s1_x[79]``
     - logic depth: 26 cells, 1,123 ps, 7 ps of wire
   * - func setup SS
     - 22.4
     - ``g_lane[2].u_lane.s4_work[16]`` to ``s5_significand[14]``
     - logic depth: 23 cells, 1,151 ps, 4 ps of wire
   * - func setup SS
     - 22.6
     - ``g_lane[5].u_lane.s4_work[15]`` to ``s5_significand[4]``
     - logic depth: 21 cells, 1,146 ps, 7 ps of wire
   * - func hold FF
     - 14.2, 14.3, 15.0, 15.3, 15.3
     - ``g_lane[3].u_lane.s3_exponent[1]`` to ``s3_significand[7]``,
       ``g_lane[0].u_lane.y_fmt[10]`` to ``y[14]``,
       ``g_lane[6].u_lane.s3_exponent[2]`` to ``s3_significand[15]``,
       ``g_lane[7].u_lane.s3_exponent[6]`` to ``s3_sticky``,
       ``g_lane[2].u_lane.s3_exponent[3]`` to ``s3_exponent[9]``
     - direct Q to D (no cell between): 30 to 32 ps of clock to output,
       33 to 35 ps of skew less 32 to 34 ps of common path
   * - shift setup SS
     - 29.6, 33.5, 38.7, 41.3, 42.8
     - ``u_dequant.b[110]`` to ``g_lane[5].u_lane.s1_wide[21]``, ``[18]``,
       ``[20]``; ``g_lane[4].u_lane.y_fmt[13]`` to
       ``u_reduce_tree.g_level_1[2].u_add.stage_total[17]``;
       ``u_dequant.b[31]`` to ``g_lane[1].u_lane.s1_wide[21]``
     - logic depth (22 to 33 cells), against a capture clock 67 to 77 ps
       early
   * - shift hold FF
     - 14.2, 14.3, 15.0, 15.3, 15.3
     - as func
     - direct Q to D, as func

The setup paths are the lanes' normalization and the dequantizer's scale
stage, register to register with under 1% of wire delay. What limits them
is logic depth at RVT and LVT; a shorter path needs a change of the RTL's
stages or SLVT cells (up to 25% allowed, none used). The hold paths are
adjacent registers with no cell between them, and the ECO's 10 ps margin
over the 8 ps uncertainty sets their slack. Shift hold by shift clock, at
FF, with each tree's own spread over its sinks (SRAM clock pins included):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion min / mean / max (ps)
     - Tree skew (ps)
     - Worst hold (ps)
     - Worst path
   * - ``shift_clk0``
     - 1,687
     - 230.5 / 237.9 / 246.5
     - 16.0
     - +14.3
     - ``g_lane[0].u_lane.y_fmt[10]`` to ``y[14]``
   * - ``shift_clk1``
     - 1,679
     - 197.0 / 235.2 / 244.5
     - 47.5
     - +15.7
     - ``u_result_egress.g_out[3].data[22]`` to ``data[16]``
   * - ``shift_clk2``
     - 1,685
     - 168.6 / 234.7 / 261.6
     - 93.0
     - +15.0
     - ``g_lane[6].u_lane.s3_exponent[2]`` to ``s3_significand[15]``
   * - ``shift_clk3``
     - 1,677
     - 208.6 / 239.0 / 252.0
     - 43.5
     - +14.2
     - ``g_lane[3].u_lane.s3_exponent[1]`` to ``s3_significand[7]``

Every tree closes hold under its own skew. ``shift_clk2`` spreads most,
because the ring node's 92 registers hang on ``ring_clk``'s tree behind the
ring multiplexer and arrive about 50 ps early, and T2's clock pin arrives
last. Bringing the ring node onto the mean of its quarter's tree would be
the next step for hold margin there.

Insertion delay and skew of every clock are in the integration notes
(Clocks and resets), from ``make clock-report`` on this run.

Own checks and view checks
--------------------------

Every own check passed; one check of the views failed in the run and
passed after a fix of the check itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - latency and loops (synthesized netlist)
     - tile-bank read to row sum 20 cycles; running maximum 1 and row-sum
       loop 2 register stages
   * - SLVT and clock-gating shares (synthesized and placed netlists)
     - 0.00% SLVT; 89.23% of 6,733 flops behind a clock gate
   * - floorplan, final stage
     - 54.20% of the L (cells 7,847, taps 114, SRAMs 9,129 um2); macro
       spacing, channels, keep-outs, pins, chains (417 to 422 flops) pass
   * - reset simulation
     - RTL, synthesized and placed netlists, each from X in four states and
       from random two-state starts 1 to 3: pass
   * - shift simulation, final netlist, chains read from the view's
       definition
     - no miss in 20,195 checked bits, in Verilator and in four states
   * - shift switching
     - busiest cycle 9,248 toggles staggered, 26,119 on one shift clock
       (2.82 times); doc/integration.rst, Shift current
   * - LEF pins against the final DEF
     - 385 pins equal
   * - top-level harness, nine modes and corners
     - every port slack within its tolerance (largest difference 22.0 ps in
       shift at TT, tolerance 52.9 ps)
   * - scan chain definition against the final netlist
     - failed in the run, then passed (below)

::

   16 chains, 6297 flops traced from scan_in to scan_out, 6717 scan flops
   chain 11: after u_ring_node.state[2]$_DFFE_PP_ the chain reaches 0 scan inputs: []
   FAIL scan view: 2 differences between .../vpu_scan_chains.txt and .../final.v

Hold repair had strung nine buffers (``hold4933`` to ``hold4940`` and the
ECO's ``hold6670``) between the ring node's ``state[2]``, on the early
``ring_clk`` tree, and ``u_tile_ingress.target[1]``, and the check's tracer
stopped after eight. The shift simulation, which reads the same definition,
shifted through chain 11 without a miss, so the definition was right and
the check was wrong. The tracer now follows up to 64 buffers (commit
``4eccc36``); run again on this run's views and netlist, it traces 6,717 of
6,717 scan flops and passes, and it still fails with the scan outputs of
chains 4 and 5 exchanged. Because ``make signoff`` ended with that failure,
its exit status was 2.

Not checked
-----------

drc judged 82 of the die's 408 windows, as every sign-off run does. The
SRAMs' timing and power rest on their typical-only Liberty, so every figure
through a macro is an estimate. The rtl check rests on random cycles for
706 compare points.
