r08-outline
===========

``make gds THREADS=8`` at commit ``95b68db``, then ``make final-timing`` and
``make check-final``. Sign-off did not run on this layout.

Cause and fix
-------------

The outline came from a 16% allowance for the clock trees and timing
repair, and r07 grew only 6.9% from the scanned netlist (7,783 um2 of routed
cells from 7,281 um2), so its L-shaped core was 52% utilized. The floorplan
now takes the measured growth, which gives a die of 237.870 x 160.110 um
(38,085 um2) in place of 242.406 x 163.080 um. S1 stood 40 nm from O0,
under the 72 nm that M4's wide obstructions need, and the router marked the
gap. S1 now keeps that distance.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07-grid-fix
     - r08-outline
   * - Die bounding box
     - 39,532 um2
     - 38,085 um2
   * - Utilization of the L after the final stage (floorplan check)
     - 51.9%
     - 53.99% (cells 7,778, taps 114, SRAMs 9,129 um2 on 31,528 um2)
   * - Router markers after detailed routing
     - 1 (M4 spacing, S1 to O0)
     - 0
   * - Global route overflow (tracks)
     - 16
     - 15 (20 after the first route)
   * - Setup WNS at SS, func / shift / capture (flow timing)
     - not run
     - +19.0 / +20.6 / +19.0 ps
   * - Hold WNS at FF, func / shift / capture (flow timing)
     - not run
     - +10.2 / +7.0 / +10.2 ps

The flow's timing reads the final database with each corner's SPEF and the
modes' constraints, with uncertainty and without the derates that sign-off
adds, so it is not sign-off's figure.

Worst paths
-----------

From the path report (``make paths``, written later and run on this run's
final database; capture repeats func row for row):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Slack (ps)
     - Start point to end point
     - Dominated by
   * - func setup SS
     - 19.0, 19.8, 19.8, 20.2, 20.5
     - ``u_bank_xbar.zero_point[1]`` to ``u_dequant.s1_x[100]``;
       ``u_reduce_tree.level_1[90]`` to ``g_level_2[1].u_add.stage_total[20]``;
       ``u_dequant.s1_x[79]`` to ``u_dequant.x[83]``;
       ``g_lane[2].u_lane.s4_work[16]`` to ``s5_significand[14]`` and ``[9]``
     - logic depth: 20 to 26 cells, 1,119 to 1,151 ps of cells, 3 to 6 ps of
       wire
   * - func hold FF
     - 10.2, 10.7, 10.7, 10.9, 11.1
     - ``u_reduce_tree.max[8]`` to ``g_level_1[2].u_add.stage_total[8]``;
       ``g_lane[1].u_requant.s1_product[0]`` to ``g_lane[1].u_lane.y[7]``;
       ``g_lane[3].u_lane.valid[3]`` to ``s4_saturate``;
       ``u_dequant.x[83]`` to ``g_lane[4].u_lane.bcast_local[3]``;
       ``g_lane[4].u_lane.bcast_local[14]`` to ``s1_wide[5]``
     - direct Q to D: 37 to 38 ps of clock to output against 33 to 39 ps of
       skew less 22 to 29 ps of common path
   * - shift setup SS
     - 20.6, 21.4, 24.1, 25.6, 26.3
     - ``u_bank_xbar.g_flight[3].x_data[0]`` to ``u_dequant.s1_x[66]`` and
       ``[64]``; ``g_lane[4].u_lane.y_fmt[8]`` to the tree's level 1;
       ``u_dequant.b[106]`` to ``g_lane[5].u_lane.s1_addend[3]``;
       ``g_flight[7].x_data[0]`` to ``u_dequant.s1_x[130]``
     - logic depth (25 to 29 cells), capture clock 63 to 74 ps early
   * - shift hold FF
     - 7.0, 10.2, 10.7, 10.7, 10.9
     - ``scan_in[3]`` to ``g_lane[0].u_lane.s2_sticky``, then as func
     - skew for the first: the capture pin 33.6 ps after the port's
       reference register, against 53 ps of cell and wire delay

Shift hold by shift clock at FF, with each tree's spread: ``shift_clk0``
+7.0 ps (tree 17.4 ps), ``shift_clk1`` +10.2 ps (31.2 ps), ``shift_clk2``
+11.7 ps (79.0 ps), ``shift_clk3`` +10.7 ps (50.6 ps). The worst is the scan
input of chain 3, whose budget counts from the port's reference register.
The setup paths are deep register-to-register logic, and the hold paths
were left to a post-route stage that the flow did not yet have.

Where the overflow sits
-----------------------

The global router's congestion reports place the 15 overflowing gcell edges
in three spots, 18 of the 20 first ones on M6:

* over T0, near its east pin side and across its middle, where the read
  data of T0, T1 and P0 crosses the bank to the tile-bank multiplexer of the
  dequantizer, about 45 um west (nets from ``u_t0.u_macro/rd_out`` to cells
  at x 50 to 55 um);
* at S1's north-west corner and in the 9 um strip between the tops of S1
  and O0 and the notch, where the lanes' requantizer registers reach the
  result channel;
* horizontal in both cases, with a capacity of 3 to 5 tracks a gcell over
  the bank.

Over a bank, M6 is the only horizontal signal layer, since M2 and M4 are
obstructed. The grid joins each SRAM M4 supply stripe (one every 0.384 um,
alternating nets) to the M9 straps, and each stack's M6 landing takes about
three of the six M6 tracks over a stripe, so half of M6 over the banks was
lost. The next run (r09-sram-stacks) keeps stacks on every other stripe.

Not checked
-----------

Sign-off did not run, so drc, lvs, ir and sign-off's timing are not known on
this layout. The run started detailed routing with overflow.
