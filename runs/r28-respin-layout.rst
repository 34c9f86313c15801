r28-respin-layout
=================

Release 1.2 laid out with its spare cells, signed off in both
configurations and checked by its own checks. All layouts ran in
``/work/main`` at 8 threads, with the strip at 20% and 0.15 of M6's tracks
held back (r27-respin-numbers) and the spare step at a pitch of 30 um with
a scan flop in every second cluster. The attempts below are the steps by
which the committed files were reached; each is named by what it changed.
Spare 5 is the layout of commit ``45e0e2a``'s files, signed off here; spare
6 is that of commits ``be6e868`` and ``9b32de6``, whose sign-off is the
clean ``make signoff`` r29-release12.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - spare 1
     - spares with an XOR2 and a buffer in every cluster (37 clusters,
       44.69 um2)
     - global routing one track over on one edge at T1's west pin edge
       (x 114.0 to 114.6 um, y 152.2 to 153.3 um), beside cluster 35 at
       (109.1, 152.3) um in the channel between T0 and T1; stopped
   * - spare 2
     - M4 also at 0.15, the layer of the SRAMs' pins
     - three edges over along the same pin edge (y 152.8 to 159.0 um);
       stopped, and the change taken back
   * - spare 3
     - cluster centres inside a channel narrower than the pitch moved to the
       channel's middle, away from the pin edges (a first try with a limit
       of two pitches put the result channel's clusters two by two on one
       place and was stopped at placement)
     - routed with no overflow and no router marker; setup +44.7 ps, hold
       +15.1 ps in the post-route ECO's own timing; the L 54.42%; the spare
       check failed: a hold buffer at (49.76, 114.62) um below T3 and P1
       was 21.72 um from a whole cluster, because the mouth cluster of the
       channel between P1 and T0 had moved east from 67.7 to 70.8 um
   * - spare 4
     - centres at a channel's mouth, within half a pitch of the SRAMs' south
       edge, stay where the grid puts them
     - routed; spare check passes (farthest cell 19.68 um); the post-route
       ECO added 967 cells and the L came to 54.52% (54.38% without the
       spares): the floorplan check failed, 6 um2 over 54.5%, the ECO's
       growth 27 um2 above the estimate of r27-respin-numbers
   * - spare 5
     - the minimum cluster alone, without the XOR2 and the buffer (35.52
       um2)
     - routed, no overflow, no router marker; the post-route ECO found
       nothing to fix (hold at least 10.2 ps in every mode at SS and FF);
       the L 54.23% (54.12% without the spares); every spare check passes;
       sign-off and own checks below
   * - spare 6
     - the joined netlist without assigns and inner buses (r27-respin-numbers),
       since three own checks of spare 5 could not read its netlists
     - routed, no overflow; hold 9.2 ps at FF before the post-route ECO,
       which at release 1.0's 10 ps margin added 1,256 cells (97 um2) and
       took the L to 54.61% (54.49% without the spares): the floorplan
       check failed
   * - spare 6, ECO at 5 ps
     - release 1.2's post-route ECO repairs hold to 5 ps; the stages before
       it are spare 6's
     - the ECO found nothing to fix (worst hold 9.2 ps at FF, setup +37.3 ps
       at SS); the L 54.30% (54.18% without the spares); every spare check
       passes (farthest cell 19.67 um); latency and share checks pass on its
       netlists

The routing stage of every layout repaired hold on the global routes (1,261
buffers in spare 1, 1,252 in spare 2, 1,198 in spare 5, 1,242 in spare 6).
The post-route ECO then lifted every endpoint under its 10 ps margin: it
added none where the routed layout's worst hold was 10.2 ps (spare 5), 967
cells in spare 4 and 1,256 in spare 6, where it was 9.2 ps. That cliff, not
the spares, is what took spares 4 and 6 over 54.5%, and the budget's
margin of 10 um2 could not hold it. At 5 ps the ECO keeps room for
sign-off's timing, which in spare 5 was 1.8 ps below the router's at FF
(8.4 against 10.2 ps).

Spare 5: the released layout
----------------------------

The post-route ECO's report::

   nothing to fix: hold in every mode at SS and FF is at least the margin (worst 10.2 ps),
   worst slack
     mode     corner     setup      hold     setup      hold
                        before    before     after     after
     func     slow        36.8      31.7      36.8      31.7
     func     fast       365.2      10.6     365.2      10.6
     shift    slow        37.7      31.7      37.7      31.7
     shift    fast       398.4      10.2     398.4      10.2

The floorplan check on the final DEF (``make vpu12-check-final``)::

   PASS utilization: 54.23% after the final stage, target 54% +-0.5%; cells 7856, taps 114, macros 9129 um2 on the 31528 um2 L core
   INFO utilization with spare cells 54.23%, without 54.12% (35.5 um2 of spare_* cells, measured, no growth allowance)
   PASS floorplan: 0 misses

The spare check on every stage (``make vpu12-check-spares``), final DEF::

   PASS final.def spare names: 352 spare cells, 352 inserted; missing [], not inserted []
   PASS final.def spare places: 0 spares moved, turned or resized []
   PASS final.def spare status: 0 spares neither FIXED nor LOCKED []
   PASS final.def clusters: 37 clusters, 37 inserted
   PASS final.def cluster contents: 0 clusters short of two NAND2, two NOR2, two INV, AOI22, OAI22, a tie cell and a scan flop in every 2: []
   INFO final.def spares: 37 clusters, 19 flops, 352 cells, 35.52 um2
   PASS final.def spare inputs: 0 inputs not on a tie cell of their own cluster []
   PASS final.def spare outputs: 0 outputs not open []
   PASS final.def spare reach: 59713 cells, the farthest 19.72 um from a whole cluster (at most 20): _52248_ at (49.55, 112.72) um, nearest whole cluster 29
   INFO final.def ungated leaves by quarter: 0: 18, 1: 18, 2: 28, 3: 24
   PASS spares: 0 misses

The same lines hold for ``placed.def`` and the DEFs after the clock trees,
global routing, detailed routing with fill, and the post-route ECO.

Sign-off of spare 5
-------------------

``signoff run -j 7`` of ``vpu-12`` and ``vpu-12-shift`` on spare 5: 28
checks passed in each, and ``record`` failed, because no run with
``--record`` has written the configurations' rows into
``runs/signoff.csv`` yet::

   SIGNOFF FAIL vpu-12 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vpu-12-shift (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   slack setup/func/SS  0.045648 ns, u_bank_xbar.g_flight[3].x_data[0] to u_dequant.s1_x[66]
   slack setup/shift/SS 0.046632 ns, the same path
   slack hold/func/FF   0.008363 ns, ring_in_data[7] to u_ring_node.in_data_q[7]
   slack hold/func/SS   0.030723 ns, g_lane[5].u_lane.s3_exponent[2] to g_lane[5].u_lane.s2_exponent[0]/SI
   ir drop/VDD 1.5273 %, drop/VSS 1.5841 % (softmax); 0.71443 % and 0.75 % (shift)
   power total 40.5 mW (softmax), 20.71 mW (shift window)
   coverage lines 98.046 %, branches 98.258 %; mutants 30 of 30, control 19 of 20
   port skew clk 19.97 ps at SS, shift_clk2 95.3 ps in shift; clock slew 33.9 ps

equiv and rtl passed with the spares in the final netlist, and so did
structure, crossings, gate simulation, drc, lvs and routing.

The own checks of spare 5 (``make vpu12-signoff-own-checks``): the reset
runs of the RTL and of the three netlists, the floorplan check, the
comparison with release 1.0's floorplan (die, rows, notch, 385 pins and the
ten SRAMs equal), the shift simulation through the 16 chains of 419 to 422
flops on the final netlist, the clock report and both spare checks passed,
and the view checks (``make vpu12-view-checks``) passed. Three failed on
the joined netlist's form: the latency and share checks stopped on its
assign statements, and the shift switching found 27,195 nets that the
simulator dumps as buses (``g_lane[0].u_lane.y``), which the router's
final netlist had kept from the joined one. Spare 6 joins without either.
On spare 6 the shift switching then missed 26,882 lane nets with escaped
names (``g_lane[0].u_lane._0257_``), which the dump writes with their
backslash and the netlist's names without it; the check now drops the
backslash (commit ``9b32de6``) and passes on spare 6's final netlist and
dumps, in a trial scaled to spare 5's 20.71 mW: 9,279 toggles at the
busiest staggered cycle and 26,171 with one shift clock (2.82 times). The
shift simulation through the 16 chains passed on spare 6's final netlist
in the same trial.

Not run on spare 6 here: sign-off, views and the own checks but the
floorplan, spare, latency, share, shift simulation and shift switching
checks, which r29-release12 runs on the files of ``9b32de6``.
