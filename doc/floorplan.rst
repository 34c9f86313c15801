Floorplan and power grid
========================

Jihlava-VPU is an L-shaped block. The NPU's DMA engine fills a notch at the
north-east corner, so the tile port faces it across the notch's inner edges,
the operation port faces the command processor on the west edge, and results
leave on the south edge towards the operand buffer. The ten SRAMs stand at
the outer edges of the L with their pin sides facing the logic, and the
power grid runs on M8 and M9 above the seven signal layers.

The outline, the macro sites, the pin stretches and the bump plan are
computed by ``flow/floorplan.py`` from the synthesized netlist. It writes
``floorplan.mk`` (the flow's outline, hooks and routing layers), the
floorplan data (``floorplan.json``, and ``floorplan_data.tcl`` with the same
content for the layout scripts) and the pads' footprints, all into
``build/vpu/floorplan``. The grid script adds the pads' feed points there.
The figures below are those of the frozen synthesized netlist (53,453
cells) unless a run is named.

Outline
-------

The core is sized so that the cells and macros fill 54% of the L-shaped
core after the final stage.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells, synthesized
     - 6,790
     - netlist, LEF sizes
   * - Scan flops (6,729 flops, each swapped for its SDFH twin)
     - +491
     - LEF sizes
   * - Clock tree and timing repair, 6.9% of the scanned cells
     - +502
     - measured on r07-grid-fix
   * - Tap and end cells (3,711 estimated from the rows)
     - 108
     - row plan
   * - SRAMs (LEF outlines)
     - 9,129
     - LEFs
   * - L-shaped core at 54%
     - 31,528
     -

The growth from the scanned netlist to the routed one is taken from the last
routed run before this outline, r07-grid-fix, in which 7,281 um2 of scanned
cells became 7,783 um2 of routed cells (taps and fill not counted). The first
outline took 16%, the middle of the 8 to 24% seen on this kit, and left the
routed core 52% utilized. Timing closed with margin at 800 MHz, so little
repair was needed. The tap count is taken from the row segments that the
macro plan leaves (two end cells a segment and a tap every 50 um).

The bounding box is 1.5:1 and the notch takes a third of its width and 40%
of its height, so the L's area is 13/15 of the box. The box is solved from
the core area and snapped to the 0.27 um rows and 0.054 um sites. The die
adds a 2.16 um margin, the smallest step common to the rows, the sites and
the 0.048 um M4 and M5 tracks, so that macros flush with the core stand on
track.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, bounding box
     - 237.870 x 160.110 um (38,085 um2)
   * - Core, bounding box
     - 233.550 x 155.790 um (aspect 1.499)
   * - Notch
     - 77.868 x 62.370 um, from (160.002, 97.740) in die coordinates
   * - South band (core height below the notch)
     - 93.42 um
   * - North-west block (core above the south band, west of the notch)
     - 155.682 x 62.37 um
   * - L-shaped core
     - 31,528 um2; its bounding box is 36,385 um2

The die is a polygon. The router's placement rows are cut to the L, so no
row and no cell enters the notch, and the detailed router treats the notch
as an obstruction. A pin that touches the notch edge is marked as a short
against it, so the pins on the notch faces stop 0.096 um short of the edge.
Note that the core area that the placement tools report for a polygon die is
its bounding box (36,385 um2), and a utilization read against it comes out
about 13% low (the routed design of r08-outline reads 46.8% against it and
54.0% against the L). The project's floorplan check uses the L.

Macros
------

Every macro has all its signal pins on M4 along one 42 um or 84 um side (the
west side in R0). Macros stand in R0 or MY only, so that side stays vertical
and its M4 pins face logic across a channel. The 84 um banks fit only in the
93.4 um south band (84 um and the 1.08 um keep-out), and the 42 um banks
in the 62.4 um north-west block (42 um, the 10 um channel south of them and
the keep-out).
Macros are flush with the core edges where they meet one, to leave no short
rows without taps, and their positions put the pin column on an M4 track.

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro
     - Lower left (um)
     - Orientation
     - Pins face
     - Channel (um)
   * - S0
     - ``fakeram_256x128``
     - 2.168, 2.160
     - MY
     - east, the lane array
     - 122.2
   * - S1
     - ``fakeram_256x128``
     - 141.072, 2.160
     - R0
     - west, the lane array
     - 122.2
   * - O0
     - ``fakeram_256x128``
     - 157.880, 2.160
     - MY
     - east, the result channel
     - 44.4
   * - O1
     - ``fakeram_256x128``
     - 218.976, 2.160
     - R0
     - west, the result channel
     - 44.4
   * - T2
     - ``fakeram_256x64``
     - 2.168, 115.920
     - MY
     - east, pair B channel
     - 18.0
   * - T3
     - ``fakeram_256x64``
     - 36.912, 115.920
     - R0
     - west, pair B channel
     - 18.0
   * - P1
     - ``fakeram7_256x32``
     - 53.632, 115.920
     - MY
     - east, its own channel
     - 18.0
   * - T0
     - ``fakeram_256x64``
     - 80.024, 115.920
     - MY
     - east, pair A channel
     - 18.0
   * - T1
     - ``fakeram_256x64``
     - 114.768, 115.920
     - R0
     - west, pair A channel
     - 18.0
   * - P0
     - ``fakeram7_256x32``
     - 131.488, 115.920
     - MY
     - east, the tile ingress
     - 18.0

The macro plan follows the data flow. S0 and S1 stand on either side of the
lane array, which fills the 122 um between them in the west of the south
band, so each lane's slice of a scratch word lies beside its lane. The plan
puts the reduction tree and row accumulator in the middle of the array, so
that the gather from every lane and the broadcast back span the array's
84 um height and never cross the inside corner. O0 and O1 stand under the
notch, facing each other across the result channel, which holds the result
egress and opens onto the result pins on the south edge. S1 and O0
stand back to back, 88 nm apart. Their M1 to M4 obstructions are wide
shapes, and M4 asks 72 nm between a wide shape and any other, so two macros
side by side either abut or keep at least 72 nm. S1's pin column must stay on
an M4 track and the macro is 16.72 um wide, so abutting would put it off the
track; S1 stands at the first track position 72 nm or more west of O0. No
wire fits in the gap (a wire needs 72 nm to each side), and the rows keep
2.16 um from both. At 40 nm, r07 and earlier runs left one M4 spacing marker
there.

The tile banks stand flush with the north edge in two clusters: pair A
(T0, T1) and P0 beside the notch's west face, and pair B (T2, T3) and P1
west of them. In each cluster the two tile banks face each other across one
channel that opens south towards the lanes, and the parameter bank faces its
own channel. The clusters' four channels share the width that the banks
leave, 18.0 um each, which keeps rows of more than 14 um between the
keep-outs so that they get taps. P0's channel ends at the notch's west face,
where the tile pins arrive and the tile ingress sits at the inside corner.
The dequantizer fills the strip between the clusters and the lane array
(the north-west block is 21 um deeper than the tile banks). The sequencer
and operation ingress sit at the west edge between S0 and T2, beside the
operation pins, and the ring node and test control under the north pins.

The standard cells are placed by the timing-driven placer with no region or
guide for any unit, so the units stand where the placer puts them, which is
not everywhere where the plan has them. The picture of the cells by unit in
each run record shows it. In r13-closure the lanes lie between S0 and S1,
each in a few clusters rather than in horizontal slices, the dequantizer
beside S0 and the requantizers west of S1. The reduction tree lies
north-east of S1 and O0, in front of the notch's inside corner and up the
notch's west face beside P0, and the row accumulator under and between the
tile banks, so the gather and the broadcast cross the inside corner. The
result egress holds the south of the result channel, and the north of the
channel is left to routing. A guide region for the tree's and the accumulator's
registers in the array's middle emptied the box of every other cell and
pushed two lanes into the result channel (r12-tree-region), so it was not
adopted.

The strip between the tops of S1 and O0 and the notch, 8.3 um high, is the
only way from the lane array to the result channel below the notch. Filled
to the placer's 60% target, its through-routes overflowed (r10), so a
partial placement blockage holds it to 20% during global placement. The
detailed placer treats a partial blockage as hard, so the blockage is
dropped after global placement and its repair, before detailed placement.
M6 is the one horizontal layer over the SRAM row (M2 and M4 are blocked
there), and lane logic on both sides of S1 and O0 is joined by wires across
their tops, where M6 carries no pin and no landing of the grid's stacks, so
global routing uses 90% of M6's tracks in place of the platform's 75%,
and 80% of M4's, the other horizontal layer in the strip (r31-mends).
Every release uses these settings.

The banks are found by query: the instance of the bank's master that has
``u_<bank>`` (``u_t0`` to ``u_o1``) as one level of its name. Rows keep
2.16 um clear of a macro's sides and 1.08 um of its top and bottom.

Pins
----

Each interface has one stretch or more of its edge, clear of the macros and
their keep-outs, and its pins are spread evenly over the tracks there in
port order, buses by bit. Pins on the west edge and the notch's west face
are on M4, those on the south and north edges on M5.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Stretch (um, die coordinates)
   * - Operation
     - ``op_valid``, ``op_ready``, ``op_data``
     - west, between S0 and T2
     - y 89.24 to 112.84
   * - Tile
     - ``tile_valid``, ``tile_ready``, ``tile_data``
     - the notch's west face
     - y 97.58 to 158.11
   * - Result
     - ``res_valid``, ``res_ready``, ``res_data``
     - south, between O0 and O1
     - x 178.76 to 214.82
   * - Ring, scan, test control, clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*``,
       ``scan_en``, ``test_mode``, ``scan_phase``, ``scan_in``, ``scan_out``
     - north, west of the notch, over the four tile-cluster channels
     - x 23.05 to 32.75, 66.15 to 75.86, 100.90 to 110.61, 144.01 to 155.84

The tile port uses the west face only, since every tile and parameter bank
lies west of the notch. The floorplan check accepts both inner faces for it.

Power grid
----------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` M2, ``MAX_ROUTING_LAYER``
M7), and supply straps use M1, M2, M8 and M9 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails along the rows, 0.018 um
   * - M9
     - straps 0.96 um wide, each net every 3.125 um (sixteen to the bump
       pitch), centred on x 5.174 (VDD) and 3.610 (VSS) plus multiples of
       3.125
   * - M8
     - straps 0.2 um wide over every M2 rail of the same net, and 0.3 um
       wide over every M4 supply stripe of the SRAMs, run on 1.96 um into the
       keep-outs to join abutting SRAMs
   * - Vias
     - stacks from the rails to M9 under every M9 strap, with single cuts on
       V2 to V5; arrays from every other M4 supply stripe of each SRAM net to
       M9, at most six cuts across; V6 and V8 cuts on a 0.114 um pitch

The grid is built in two passes. A grid that holds M8 straps makes no via
stacks through M8, so the first pass builds the rails, the M9 straps and the
stacks, and the M8 straps are then drawn over the rails and SRAM stripes
(narrow enough to clear the other net's stacks) and joined to M9 in a second
pass. The M8 straps over the SRAMs carry current across the 84 um of the
south band that has no rows. Where an M9 strap overhangs the end of a rail,
the stack's M8 patch can reach past that end, so the M8 strap over the rail
is drawn out to cover it. A shorter strap would leave a 19 nm jog, under
M8's 40 nm minimum edge.

An SRAM's via arrays are limited to six cuts across. Under a 0.96 um M9
strap a full array has eight cuts on the 0.114 um pitch, and its landings
on M6 and M7 are 0.83 um wide. M7 is at most 0.64 um wide (rule M7.W.2), and
six cuts land 0.602 um. The single V5 cut of each SRAM stack carries as much
current as before, so the estimate below changed little.

Only every other M4 supply stripe of each net in an SRAM has its stacks. An
SRAM's stripes of one net are joined inside it, and the stripes lie 0.384 um
apart, alternating nets. M6 is the only horizontal signal layer over a bank,
because M2 and M4 are obstructed there, and each stack's M6 landing takes
about three of the six M6 tracks over its stripe. With a stack on every
stripe, half of M6 over the banks was lost, and global routing of
r08-outline left 15 tracks of overflow over T0 and at S1's corner, where
the tile banks' read data and the lane results cross the banks. The grid
script builds the full arrays and then removes the vias and landing patches
of every other stripe. The early estimate rose by 0.06 points (below).

Bumps stand on a 50 um grid, VDD and VSS alternating, so each rail has a
bump every 71 um diagonally. The grid is centred on the die's bounding box
(first column at x 18.935, first row at y 30.055 on the 237.870 x 160.110 um
die), and a bump is kept if its 16 um pad lies
wholly on the L. The NPU must place the block so that its own
bump grid falls on these points, since the straps are aligned to them. That leaves 13 bumps, 7 VDD and 6 VSS, in
five columns and three rows, the notch taking two. VDD straps stand a
quarter pitch and half a strap west of every bump column and VSS straps half
a pitch east of them, so every pad has five straps of each net wholly under
it. The plan rounds each centre down to an even nanometre, as the grid builder
places it. With the straps half a strap further east (VDD a plain quarter
pitch west), the VDD estimate below rose from 0.83% to 1.36%, at T3 and P1.

The grid is fed only over the pads. After the grid is built, ``flow/pdn.tcl``
reads the M9 straps of each net from the database and writes
``power_sources.toml``, with a feed point every 4 um along each strap that
lies wholly under a pad of its net (140 for VDD, 120 for VSS), and it stops
if a pad has no such strap. Those points go into the sign-off configuration
unchanged. ``VDD.vsrc`` and ``VSS.vsrc`` give the pads' footprints to the
estimate below.

IR-drop budget
--------------

Static drop is held to 3% of the supply per rail at 1.25 times the power of
each workload (the sustained softmax run and the shift run with random
fill). Drop scales with current, so the sign-off limit is 2.4% at 1.0 times
the power, once for each workload. This block is implemented flat and is fed
straight from the package bumps, so it owns the whole budget at its level.
An NPU top that adds a grid of its own between the bumps and this block must
take its share out of the same 3%.

Early estimate
--------------

The drop was estimated on the floorplan's grid before placement by
``flow/ir_estimate.tcl``. Every SRAM draws its accessed-every-cycle power
(24.4 mW for the ten), which bounds any workload from above. The standard
cells are an estimate: 2.0 W/mm2 of placed cell area at 800 MHz (about
0.3 uW a cell), so 16.4 mW for 8,199 um2, spread evenly over the 1,179 tap
cells, which stand on a regular grid over every row. The grid is fed only
over the 13 pads' footprints. The platform gives M8 and M9 no resistance;
the estimate takes 0.336 ohm a square for M8 (the extraction rules) and 0.4
for M9 (the sign-off figure). The script fails when a rail exceeds 2.4%
times the scale.

Run: the floorplan of the first synthesized netlist (51,419 cells), each
grid built by the floorplan steps (27 s) and estimated at each scale (about
2 s each).

.. list-table::
   :header-rows: 1

   * - Grid
     - Scale
     - VDD drop
     - VSS drop
     - Limit
   * - M9 1.0 um every 5 um, M8 over the rails only
     - 1.0
     - 5.43%
     - 5.74%
     - 2.4%
   * - M9 1.0 um every 5 um, M8 also over the SRAM stripes
     - 1.0
     - 1.98%
     - 2.34%
     - 2.4%
   * - M9 0.7 um every 3.125 um
     - 1.0
     - 1.79%
     - 2.16%
     - 2.4%
   * - M9 0.96 um every 3.125 um (built)
     - 1.0
     - 1.43% (10.0 mV)
     - 1.59% (11.1 mV)
     - 2.4%
   * - M9 0.96 um every 3.125 um (built)
     - 1.25
     - 1.79% (12.5 mV)
     - 1.99% (13.9 mV)
     - 3.0%

Run: the floorplan of the 53,453-cell synthesized netlist on the first
outline (242.406 x 163.080 um) in the grid change's own build, each grid estimated at each scale. The first row is the
grid above before its SRAM arrays were limited, the second has its straps
half a strap further east than built, and the last two are the grid as
built.

.. list-table::
   :header-rows: 1

   * - Grid
     - Scale
     - VDD drop
     - VSS drop
     - Limit
   * - SRAM arrays eight cuts across
     - 1.0
     - 0.83% (5.8 mV)
     - 1.67% (11.7 mV)
     - 2.4%
   * - SRAM arrays six cuts across, straps half a strap east
     - 1.0
     - 1.36% (9.5 mV)
     - 1.70% (11.9 mV)
     - 2.4%
   * - SRAM arrays six cuts across (built)
     - 1.0
     - 0.83% (5.8 mV)
     - 1.70% (11.9 mV)
     - 2.4%
   * - SRAM arrays six cuts across (built)
     - 1.25
     - 1.04% (7.3 mV)
     - 2.13% (14.9 mV)
     - 3.0%

Run: the floorplans of r08-outline and r10-sram-stacks (the outline of
237.870 x 160.110 um), estimated with ``flow/ir_estimate.tcl`` at each scale.

.. list-table::
   :header-rows: 1

   * - Grid
     - Scale
     - VDD drop
     - VSS drop
     - Limit
   * - SRAM stacks on every stripe (r08)
     - 1.0
     - 1.69% (11.9 mV)
     - 1.55% (10.9 mV)
     - 2.4%
   * - SRAM stacks on every other stripe (r10, built)
     - 1.0
     - 1.75% (12.3 mV)
     - 1.61% (11.3 mV)
     - 2.4%
   * - SRAM stacks on every other stripe (r10, built)
     - 1.25
     - 2.19% (15.3 mV)
     - 2.01% (14.1 mV)
     - 3.0%

With M8 over the rails only, the south band had no M8 across the 84 um
SRAMs, and S1, which stands under no pad, reached its pads only along the
M9 straps. The worst points are still the SRAMs: the analysis draws each
macro's current through its supply stripes' centres, so a macro away from
the pads depends on the straps above it. The SRAM
figures rest on the macros' typical-only models and the cell figure on an
assumed power density, so these drops are estimates. Sign-off judges the drop
at the measured power of each workload, with the feed points above.

Checks
------

``checks/check_floorplan.py`` holds a DEF written after global placement
(``make check``) or the final DEF (``make check-final``, with ``--stage
final``) to this plan, and fails on any miss or on an input that it cannot
read. Its checks, with the figures of the placed design of the first
synthesized netlist unless a run is named:

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Placed design
   * - Outline
     - die polygon equals the plan's L; no row reaches into the notch
     - met
   * - Utilization, after placement
     - placed cells with the growth allowance, taps and macros over the L
       core, 54% within 2 points (the repair that closing needs moves it by a
       point or two)
     - 55.5% projected, 51.8% placed
   * - Utilization, final stage
     - routed cells, taps and macros over the L core, 54% within 0.5 points
     - 54.01% (r11-strip-density)
   * - Macro spacing
     - macros side by side abut or stand at least 72 nm apart
     - S1 to O0 88 nm (r11-strip-density)
   * - Macros
     - ten banks found by master and name, R0 or MY, fixed at their planned
       sites
     - met
   * - Channels and keep-outs
     - 10 um free in front of each pin side; no cell or row within 2.16 um
       of a macro's sides or 1.08 um of its top and bottom
     - 18.4 um narrowest (P0)
   * - Pins
     - every port on its interface's edge, on M1 to M7
     - 383 met
   * - Scan chains
     - 16 chains, chains 4k to 4k+3 on ``shift_clk`` k, lengths within 5%,
       every flop in the placed design
     - 406 to 409 flops (0.7%)
   * - Layers
     - ``MIN_ROUTING_LAYER`` within M1 to M7 and ``MAX_ROUTING_LAYER`` M7; the
       locked limits name M7 and M9; supply wires only on M1, M2, M8 and M9
       (the grid's short fill patches in its via stacks excepted)
     - met

The check was seen failing on copies of that DEF in which T0 was turned to
R90 (orientation and site fail) and ``res_data[0]`` was moved to the north
edge (result pins fail), and with a missing chain file (read fails). Its
final stage failed on the routed DEF of r11-strip-density checked against
the first outline's plan (51.97% of that L core, with the outline and the
macro sites), and the macro spacing check failed on a copy of that DEF with
S1 moved 48 nm east (S1 to O0 40 nm).

Open items
----------

- The plan's unit positions are not enforced (see Macros). The tree and the
  row accumulator do not sit in the middle of the array, and the placement
  of the units is the placer's.
- The grid alone (its supply wires and vias streamed without cells or the
  SRAMs' pin shapes) was checked with the rules for M3 to M9 and V2 to V8 of
  the kit's KLayout deck on the first outline, before the SRAM stacks were
  thinned. It broke only rules that stock blocks break too, and M4.W.3 (330
  markers on the partial via arrays at O0's east edge). Whether the SRAM's
  own M4 pin shapes clear them was not checked, and the check was not
  repeated on this outline. Sign-off's drc, which reads the whole GDS on a
  sample of windows, passes.
- Where an M9 strap only partly covers an SRAM stripe, the array can be five
  cuts across, and its M5 landing is then 0.480 um wide, which breaks M5.W.3
  (an even multiple of the minimum width). A trial grid with the straps half
  a strap further east had 55 such arrays. The built grid has none, but a
  new outline can bring them back.
