Release 1.2
===========

Release 1.2 is release 1.1's function (the saturation flag in ``STATUS``
bit 2, ``ID`` version 0x02) synthesized and laid out anew at 800 MHz in
release 1.0's slot of the NPU floorplan, with spare cells across the block
so that later fixes can be made in metal alone. It replaces the ECO of
release 1.1, which stays open on equivalence. The sign-off configurations
are ``vpu-12`` (softmax workload) and ``vpu-12-shift`` (shift workload),
built in ``build/vpu12`` by ``make GRADE=12`` (or ``make vpu12-TARGET``).
The sources are release 1.1's patched copy (``make eco1-src``); ``rtl/``
and the testbench stay release 1.0's. Releases 1.0 and 2.0 build with no
spare step; release 1.1's ECO is not built (Release 1.1 change document).

Targets
-------

Every target of release 1.0 holds unchanged: the clocks, modes, uncertainty,
OCV, port budgets and crossings of release 1.0's constraints; setup at SS
and hold at FF and SS with slack at least 0 in every mode; 16 chains, four
on each shift clock, within 5%; clock gating of at least 85% of the
flip-flops; static IR drop of at most 3% per rail at 1.25 times each
workload; SLVT at most 25%; 237 cycles a softmax row. The differences are
these.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.0
   * - Function and ``ID``
     - release 1.1's, with its bench runs, the saturation cases included
     - release 1.0's
   * - Outline
     - release 1.0's die (237.870 x 160.110 um), core (36,384.8 um2 box),
       notch, pins, SRAM places, channels and grid, copied from its
       floorplan
     - generated from the netlist
   * - Utilization of the L-shaped core
     - 54% +- 0.5 with the spare cells counted
     - 54% +- 0.5
   * - Synthesis
     - bottom-up: the lane module in a run of its own, the rest around it
     - one flat run
   * - Spare cells
     - clusters on a 30 um grid, each within reach of every placed cell
     - none

Synthesis
---------

A later metal-only change is proved against a new synthesis of its RTL, and
a flat synthesis builds the lanes' products differently whenever the run
holds another register (Release 1.1 change, section Equivalence of the lane products). The lane
module (``vpu_lane``) is therefore synthesized alone from its seven source
files, with release 1.0's script, libraries and fixed period of 1,150 ps,
and the rest of the design is synthesized around it as a black box with
release 1.0's constraints. ``flow/join_netlist.py`` flattens the eight lane
instances into one netlist, merges the lanes' port wires into the nets that
they join and splits every inner bus into bits, so that the netlist holds
no assign and no inner bus, as a flat synthesis's. It checks that every cell
of both runs comes through. Each run keeps its own record of choices, stages and reports
beside its netlist (``build/vpu12/synth/lane``, ``build/vpu12/synth/rest``).

``make vpu12-lane-variant`` synthesizes release 1.1's RTL with one register
added outside the lanes (``flow/respin/register_outside_lanes.patch``) the
same way and compares every lane of the two joined netlists statement by
statement (``flow/compare_lanes.py``), each net at a lane's border written
as the lane port that it meets, since its name is one that the rest's run
made up. In r27-respin-numbers the rest's run
changed (67 cells fewer) while all eight lanes came back byte for byte, so a
change outside the lanes leaves their cells as they are. The comparison
fails on a copy with one lane flip-flop resized
(``make vpu12-lane-compare-faults``).

Spare cells
-----------

The spare step (``flow/spare_cells.tcl``) runs in the hook after the first
global placement, right after the scan stitch, so the spares are on no
chain. Cluster centres stand on a grid of 30 um over the L's core, every
second row shifted by half a pitch, because a square grid at that pitch
leaves points 21.2 um from the nearest centre. A grid point that falls on an
SRAM, its halo and one row, on the strip between S1, O0 and the notch, or
on a blockage moves to the nearest allowed point within half a pitch, so
that the result channel and the tile channels' mouths get clusters. A
centre inside a channel between two SRAMs (or an SRAM and the core's edge)
that is narrower than the pitch moves to the channel's middle, away from the
pin edges, where the routes to the SRAMs' pins crowd; a centre at a
channel's mouth stays. The step places 37 clusters.

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Kit cell
     - Count
   * - NAND2, NOR2, inverter
     - ``NAND2x1``, ``NOR2x1``, ``INVx1`` (RVT)
     - two each
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1`` (RVT)
     - one each
   * - scan flip-flop
     - ``SDFHx1`` (RVT)
     - one in every second cluster (19)
   * - tie cell
     - ``TIELOx1`` (RVT)
     - one

Every input of a cluster, the flip-flop's clock, scan enable, data and scan
input included, is tied to the cluster's own tie cell, and every output is
left open. The step instantiates the cells itself, because scan flip-flops
and fractional drives are on the flow's dont-use list. Every spare is placed
on a legal site with status LOCKED, so no legalization, detailed placement,
clock tree or repair moves it; the gates, the tie cells and the tie nets
also have ``dont_touch``, so no repair sizes or removes them. The flip-flop
has no ``dont_touch``, which would stop the tree builder. Instances and nets
are named ``spare_c<cluster>_<kind>_<n>``.

Spare budget
~~~~~~~~~~~~

54.5% of the L is 17,182.8 um2. In r27-respin-numbers the new netlist,
laid out without spares, filled 17,033 um2 after the routing stage's hold
repair; release 1.0's post-route ECO added a further 85 um2, and 10 um2 is
kept for the spares' own repair, which leaves about 55 um2. The 37 clusters
of the minimum set, with a flip-flop in every second one, take 35.52 um2.
An XOR2 and a buffer in every cluster (44.69 um2) fitted that estimate, but
the layout with them grew 27 um2 more than release 1.0 in its repairs and
filled the L to 54.52% (r28-respin-layout), so release 1.2 has the minimum
set alone. Its final layout of r33-reset-hold fills the L to 54.27% with
the 35.5 um2 of spares, 54.16% without.

Use in an ECO
~~~~~~~~~~~~~

A fix in metal alone disconnects the inputs that it needs from the tie net
and wires them to its logic. A spare flip-flop is clocked from an ungated
leaf of one quarter's clock (not a clock gate's output, which would load it
with an unrelated register group) and stitched into that quarter's chain.
``doc/release_1_2_spares.csv`` lists every spare with its cell, place and
cluster and the distance to the nearest ungated leaf of each quarter, from
the final layout (``make vpu12-spare-table``).

Checks
------

The spare check (``make vpu12-check-spares``, ``checks/check_spares.py``)
reads the insertion report and the DEF of every stage from placement to the
final layout. It checks the clusters and their contents, that no spare was
removed, moved, turned or resized since the insertion, that every spare is
FIXED in the DEF (the router writes LOCKED so), that every spare input is on
its own cluster's tie cell and every output is open, and that every placed
cell has a whole cluster within 20 um. It prints, for each cluster, the
distance to the nearest ungated leaf of each quarter's clock.
``make vpu12-check-spares-faults`` runs it on a copy with one spare removed
and another moved, where it must fail. The chain and scan checks leave out
``spare_*`` by name; the share check counts the spare flip-flops apart from
the gated ones. The floorplan check reports the L's utilization with and
without the spares.

The project's own checks of release 1.2 are those of release 2.0 (latency,
shares, floorplan, the comparison of the floorplan with release 1.0's,
reset runs of the RTL and every netlist, the shift simulation through the
16 chains on the final netlist, the shift switching scaled to release 1.2's
own shift power, insertion delay and skew) with the two spare checks, run by
``make vpu12-respin-signoff`` after sign-off of both configurations.

Result
------

Run r33-reset-hold, ``make signoff`` of commit ``3086bc3``, laid release
1.2 out anew with the mends of the ring node, of the assertions in test
mode, of the capture timing and of the resets after test mode, in release
1.0's slot with the strip at 20% and global routing holding back a tenth of
M6 and a fifth of M4: SIGNOFF PASS for ``vpu-12`` and ``vpu-12-shift``:
setup +53.6 ps at SS (+58.6 ps in func), hold +11.9 ps at FF, static drop
1.53% and 1.57% (softmax) and 0.53% / 0.78% (shift), 40.35 mW and 20.70 mW, the L
at 54.27% with the spares (54.16% without), no SLVT cell, 237 cycles a
softmax row. The release bars (``signoff run --release``) were not run on
this layout. Run r31-mends laid out the mends but the reset after test
mode, and r32-release12 signed that layout off with the release bars; both
are superseded.
Runs r29-release12 and r30-release12 signed off the layout before the
mends; r28-respin-layout records the layouts before those.
