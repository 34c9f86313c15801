r27-respin-numbers
==================

The first runs of release 1.2, the base-layer respin of release 1.1's RTL
with spare cells: the bottom-up synthesis and its lane comparison, then the
new netlist laid out without spares in release 1.0's floorplan for the area
that sets the spare budget. All ran in ``/work/main`` at 8 threads (the
syntheses at 4 and 5), on the files that the commit of this record holds;
the two layouts below are the steps by which the routing settings were
reached, each stopped at global routing. Release 1.0's floorplan is a
rebuild of the same commit's release 1.0 (``make gds``).

Bottom-up synthesis (``make vpu12-synth``)
------------------------------------------

The lane module (``vpu_lane``) is synthesized alone, from its own seven
source files, with release 1.0's script, libraries and fixed period. The
rest of the design is synthesized around it as a black box with release
1.0's constraints, and ``flow/join_netlist.py`` flattens the eight lane
instances into one netlist, checking that every cell of both runs comes
through. Neither run reads release 1.0's record of choices.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Area, SRAMs included (um2)
     - Estimate of the synthesis
   * - lane run (one lane)
     - 3,225
     - 250
     - 381.5
     - 1,150 ps met by 6 ps
   * - rest, lanes as black boxes
     - 27,990
     - 4,750
     - 12,656.6
     - 1,208 ps met by 4 ps
   * - joined (release 1.2)
     - 53,782
     - 6,750
     - 15,708.6
     - \-
   * - release 1.0, flat
     - 53,463
     - 6,733
     - 15,733.9
     - 1,208 ps met by 31 ps

Lanes against a variant (``make vpu12-lane-variant``)
-----------------------------------------------------

The variant adds one register outside the lanes to release 1.1's RTL
(``flow/respin/register_outside_lanes.patch``: a row-sum flag in the
register block, read as ``STATUS`` bit 3) and is synthesized the same way.
Its rest run changed (27,923 cells, 4,751 registers, 12,651.6 um2) and the
joined netlists differ, while the lane netlist came back byte for byte
(SHA-256 ``2dd033fe...`` in both) and so did every lane of the joined
netlists. The first join kept the lanes' port wires as buses joined to the
rest's nets by assign statements; the project's netlist checks read
neither (r28-respin-layout), so the join now merges them into the rest's
nets and splits every inner bus into bits, as a flat synthesis writes.
The border nets then carry the names that the rest's run made up, and the
comparison writes each as the lane port that it meets, from the two rest
netlists. With the join of the committed files::

   lane  statements  base              variant           result
      0        6637  74a07445a74691ab  74a07445a74691ab  same
      1        6637  54beb003f66a8b63  54beb003f66a8b63  same
      2        6637  f0e984cafbbf03af  f0e984cafbbf03af  same
      3        6637  d2981f8b09e3f87b  d2981f8b09e3f87b  same
      4        6637  6c6d093f75601275  6c6d093f75601275  same
      5        6637  41c80fc6fd5752d3  41c80fc6fd5752d3  same
      6        6637  f18647ae289cac6e  f18647ae289cac6e  same
      7        6637  463fc28c29b8d065  463fc28c29b8d065  same
   PASS all 8 lanes are the same in both netlists

Every lane is also lane 0 with its number changed. ``make
vpu12-lane-compare-faults`` resizes one flip-flop of lane 5 in a copy of
the joined netlist, and the comparison fails on it (lane 5 ``DIFFERENT``,
exit 1). Without the merge and the split, the join itself fails (104
assigns and 48 inner buses, seen on this run's netlists). The first join's
comparison, statement by statement without the port names, had passed in
the same way (6,650 statements a lane).

Layout without spares, release 1.0's settings
---------------------------------------------

``make vpu12-cts SPARES=0`` and then ``gds``. Placed timing at SS with ideal
clocks (``make vpu12-timing SPARES=0``)::

   func/capture slow  setup WNS -72.7 ps  TNS -80.9 ps  3 violations
   func/capture fast  hold  WNS  -3.3 ps (ideal clocks)
   -72.7  g_lane[4].u_lane.s5_significand[8] -> g_lane[4].u_lane.y_fmt[2]
    -7.0  g_lane[2].u_lane.y_fmt[8] -> u_reduce_tree.g_level_1[1].u_add.stage_total[21]
     1.5  g_lane[2].u_lane.s5_significand[8] -> g_lane[2].u_lane.y_fmt[8]

The worst path is one lane's own (5.8% of 1.25 ns, against the plan's
about 5%); the same path of lane 2 meets with 1.5 ps, so it is the lane's
placement, not its netlist, and the netlist went on. After the clock trees
and their hold repair the L was 53.72% full (cells 7,695 um2). Global
routing left 6 gcell edges one track over capacity: in the strip over S1
and O0 (x 140.8, 160.7 and 173.3 um, y 84 to 91 um), along O0's east pin
edge (x 173.9 um, y 78 to 82 um) and along T1's west pin edge (x 114 um,
y 148 to 160 um). Its routing stage had added 888 hold buffers, and the L
was 53.98% full there (cells 7,775 um2).

Layout without spares, strip 20% and M6 0.15
--------------------------------------------

Release 2.0 met the strip and O0's pin edge with the strip's placement
density at 20% and 0.15 of M6's tracks held back (``STRIP_DENSITY=20``,
``GRT_M6_ADJUSTMENT=0.15``); M6 is also the horizontal layer along T1's pin
edge, so both settings went into release 1.2's build. Global routing then
left one edge one track over, at S1's west pin edge near its top (x 140.8
um, y 81.5 to 82.7 um). After the clock trees the L was 53.68% full (cells
7,680 um2); the routing stage added 1,138 hold buffers, and the L was
54.02% full there (cells 7,790 um2), with setup +29.8 ps and hold +10.7 ps
after its repair.

Spare budget
------------

In this flow hold is repaired after the clock trees, again in the routing
stage on the global routes, and last in the post-route ECO, so the area
after the trees alone (53.68%) leaves out most of the hold buffers. The
budget is therefore taken from the routing stage and release 1.0's own
growth in the ECO:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - 54.5% of the L (31,528.1 um2)
     - 17,182.8
   * - without spares after the routing stage's repair: cells, taps, SRAMs
     - 17,033
   * - release 1.0's growth in the post-route ECO (7,762 to 7,847 um2 of cells)
     - 85
   * - margin for the spares' own repair
     - 10
   * - spare budget
     - about 55

The spare step (``flow/spare_cells.tcl``) on copies of release 1.0's first
global placement, at each pitch, with the minimum set and a scan flop in
every second cluster (the largest distance from a placed cell to a whole
cluster after detailed placement in the last column):

.. list-table::
   :header-rows: 1

   * - Pitch
     - Clusters
     - Minimum set, flop every second (um2)
     - With XOR2 and BUFx2 (um2)
     - Farthest cell
   * - 25 um
     - 54
     - 51.57
     - 64.95
     - 16.40 um
   * - 27 um
     - 47
     - 45.07
     - 56.72
     - 19.28 um
   * - 30 um
     - 37
     - 35.52
     - 44.69
     - 19.00 um
   * - 33 um
     - 34
     - 32.47
     - 40.90
     - 22.88 um, over 20

The grid's rows are staggered by half a pitch, because a square grid at
30 um leaves points 21.2 um from the nearest centre; that, and the clusters
moved into the result channel and the tile channels' mouths, gives 37
clusters where the plan estimated about 28. Release 1.2 takes a pitch of
30 um with the XOR2 and the buffer in every cluster (44.69 um2, within the
budget of about 55). The projected final utilization is 54.44%.

Not run here: routing, sign-off and the own checks of these layouts, which
were stopped at global routing.
