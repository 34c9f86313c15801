r11-strip-density
=================

``make gds THREADS=8`` on the files of commit ``0e580c6`` (with the post-route
ECO stage as it stood in the working tree then), then sign-off with
``--only timing,layout,decks,goals`` on a copy of the layout (``-D
build=...``, ``-j 6``, 47 minutes), ``make final-timing``, ``make paths
clock-report`` and ``make check-final``. The function and logic groups and
the shift configuration were not run on this layout.

Cause and fix
-------------

r10-sram-stacks stopped with one track of overflow in the 8.3 um strip
between the tops of S1 and O0 and the notch. The placer filled the strip to
its 60% target, and the cells' own wiring took the tracks that the
through-routes from the lanes to the result channel need. A partial
placement blockage now holds the strip (x 138.9 to 176.8 um, y 87.2 to
95.6 um) to 30% during global placement. The detailed placer treats a
partial blockage as hard and failed on the 16 tap cells under it in the
first attempt, so the blockage is dropped after global placement and
repair, before detailed placement.

Global routing ended with no overflow after its first extra iterations and
stayed at none through the incremental routes after repair, so detailed
routing started without overflow. The router left no marker. The post-route
ECO stage then added 293 cells and resized 76, routed 734 nets again and
left no marker; it raised the worst hold at FF from +6.5 to +11.9 ps in
func and capture and from +8.0 to +11.9 ps in shift, at no setup cost.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - r07-grid-fix
     - r11-strip-density
   * - Die bounding box
     - 39,532 um2
     - 38,085 um2 (goal 37,950 to 38,650: passes)
   * - Utilization of the L (floorplan check, final stage)
     - 51.9%
     - 54.01%
   * - Global route overflow before detailed routing
     - 16 tracks
     - 0
   * - Router markers after detailed routing and after the ECO
     - 1
     - 0 and 0
   * - Setup WNS at SS, func / shift / capture
     - +34.0 / +58.0 / +34.0 ps
     - +27.2 / +41.7 / +27.2 ps
   * - Hold WNS at FF, func / shift / capture
     - +7.7 / +10.8 / +7.7 ps
     - +11.5 / +11.5 / +11.5 ps (SS +31.5)
   * - Static IR drop, func workload, worst rail
     - 1.48%
     - 1.84% (12.9 mV)
   * - Power, func workload
     - 40.5 mW
     - 40.6 mW
   * - Clock slew at TT, port skew
     - 35.1 ps (r06), met
     - 34.6 ps, 100.9 ps (met)
   * - Placed cells, cell area
     - 58,687, 7,783 um2
     - 59,029, 7,785 um2

::

   PASS  placement    4 of 4 items passed, 79 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  electrical   19 of 19 items passed, 954 s
   PASS  slack        57 of 57 items passed, 958 s
   PASS  routing      6 of 6 items passed, 1626 s
   PASS  ir           2 of 2 items passed, 2060 s
   PASS  drc          3 of 3 items passed, 2648 s
           note: the deck ran on 82 of the die's 408 windows; --seed draws others
   PASS  clocks       30 of 30 items passed, 2813 s
   PASS  sdc          33 of 33 items passed, 2814 s
   ERROR goals        2 of 3 items passed, 0 s
           error softmax_fill_cycles: this run measured no figure bench_softmax_row_cycles; ...
   figures: die_area_um2=38085 core_area_um2=36385 cell_area_um2=7785.1 ... power_mw=40.554
            setup_slack_ns=0.027179 hold_slack_ns=0.011537

The goals check erred only on the softmax goal, whose figure comes from the
bench, which this run left out. The die area goal passed.

Worst paths
-----------

From ``make paths`` (the flow's own timing of the final database with each
corner's SPEF, one mode and corner a session). It reads 8 ps less setup
slack than sign-off at SS (+19.1 against +27.2 ps in func) and 0.4 ps more
hold slack at FF. Capture repeats func row for row.

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ps)
     - Start point
     - End point
     - Dominated by
   * - func setup SS
     - 19.1, 20.4, 21.5, 22.4, 22.6
     - ``g_lane[6].u_lane.s4_work[14]``, ``u_bank_xbar.g_flight[2].x_data[0]``,
       ``u_bank_xbar.zero_point[1]``, ``g_lane[2].u_lane.s4_work[16]``,
       ``g_lane[5].u_lane.s4_work[15]``
     - ``g_lane[6].u_lane.s5_significand[9]``, ``u_dequant.s1_x[47]``,
       ``u_dequant.s1_x[79]``, ``g_lane[2].u_lane.s5_significand[14]``,
       ``g_lane[5].u_lane.s5_significand[4]``
     - logic depth: 21 to 26 cells, 1,121 to 1,151 ps of cells and 4 to 7 ps
       of wire; the capture clock is 55 to 68 ps early
   * - func hold FF
     - 11.9, 12.2, 12.3, 12.5, 12.5
     - ``g_lane[0].u_lane.s3_exponent[3]``, ``u_result_egress.land_last``,
       ``g_lane[0].u_lane.s3_exponent[5]``,
       ``u_result_egress.g_out[3].data[31]``, ``g_lane[0].u_lane.s3_exponent[0]``
     - ``g_lane[0].u_lane.s2_exponent[2]``, ``u_result_egress.active``,
       ``g_lane[0].u_lane.s2_exponent[7]``,
       ``u_result_egress.g_out[3].data[29]``, ``g_lane[0].u_lane.s2_exponent[0]``
     - direct Q to D (no cell between), 33 to 35 ps of clock to output
       against 33 to 36 ps of skew less 26 to 29 ps of common path
   * - shift setup SS
     - 29.6, 33.8, 38.7, 41.3, 42.8
     - ``u_dequant.b[110]`` (three), ``g_lane[4].u_lane.y_fmt[13]``,
       ``u_dequant.b[31]``
     - ``g_lane[5].u_lane.s1_wide[21]``, ``[18]``, ``[20]``,
       ``u_reduce_tree.g_level_1[2].u_add.stage_total[17]``,
       ``g_lane[1].u_lane.s1_wide[21]``
     - logic depth (22 to 33 cells), with a 67 to 77 ps early capture clock
       across quarters (``shift_clk1``)
   * - shift hold FF
     - 11.9, 12.2, 12.3, 12.5, 12.5
     - as func
     - as func
     - direct Q to D, as func

The setup paths are the lanes' normalization (``s4_work`` to
``s5_significand``) and the dequantizer's scale stage. Both are
register-to-register logic of 21 to 26 cells with under 1% of wire delay, so
placement cannot gain them much; sizing within the allowed Vt (RVT and LVT,
no SLVT) is what is left. The hold paths are adjacent registers with no cell
between them, so the ECO's hold margin (5 ps over the 8 ps uncertainty)
sets their slack.

Shift hold by shift clock, at FF, with each tree's own spread over its
sinks (SRAM clock pins included):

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
     - +11.9
     - ``g_lane[0].u_lane.s3_exponent[3]`` to ``s2_exponent[2]``
   * - ``shift_clk1``
     - 1,679
     - 197.0 / 235.3 / 244.5
     - 47.5
     - +12.2
     - ``u_result_egress.land_last`` to ``active``
   * - ``shift_clk2``
     - 1,685
     - 168.6 / 234.7 / 261.6
     - 93.0
     - +13.2
     - ``g_lane[2].u_requant.s1_y_fmt[5]`` to ``y_fmt_d[5]``
   * - ``shift_clk3``
     - 1,677
     - 208.6 / 238.9 / 252.0
     - 43.4
     - +13.2
     - ``g_lane[7].u_requant.y_fmt_d[7]`` to ``s1_exponent[0]``

The spread of ``shift_clk2`` comes from its two ends: the ring node's 92
registers, whose tree is ``ring_clk``'s, arrive about 50 ps early, and T2's
clock pin arrives last. Every tree closes hold under its own skew. The next
step for hold margin would be to bring the ring node's registers onto the
shift tree's mean, which the tree builder does not do across the ring
multiplexer.

Not checked
-----------

The function and logic groups, the shift configuration (its power and ir)
and the project's own checks did not run on this layout. drc judged 82 of
the die's 408 windows.
