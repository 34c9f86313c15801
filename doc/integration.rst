Integration notes
=================

The NPU top places four copies of one hardened ``vpu`` layout, one beside each
matrix-engine cluster. Every copy is the same GDS, netlist and set of views.
This document lists what the top must provide to each copy and what it
receives.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Input
     - Requirement
   * - ``clk``
     - 800 MHz core clock, shared with the DMA engine, the command processor
       and the operand buffer of the cluster
   * - ``ring_clk``
     - 100 MHz configuration ring clock, asynchronous to ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - active low, asserted at any time while their clocks run, each held for
       at least four cycles of its clock

The port registers are plain registers close to the pins, so the top's tree
can balance each copy against its neighbours with the insertion delay that
the block's timing views give.

Neighbours
----------

The DMA engine sits in the notch at the north-east corner and meets the tile
port on the notch's inner edges. The command processor is far away and meets
the operation port on the west edge, with 690 ps of its own delay. The
operand buffer meets the result port on the south edge.

Two rules bind the neighbours across a core reset. The DMA engine must end
any burst and hold ``tile_valid`` low before ``rst_n`` is released, so that the
next ``LOAD`` starts with a new burst. The operand buffer must drop the words
of a drain that a reset cut short, because the unit sends nothing more of it.

Configuration ring
------------------

The four copies are chained in one ring, ``ring_out_*`` of each to
``ring_in_*`` of the next, with the ring master at both ends. A copy is
addressed by position: the master sets the hop count of a frame to the number
of nodes that lie before the target, and every node lowers it by one. The
master keeps one frame on the ring at a time.

Test
----

The top drives ``scan_en`` and ``test_mode`` to every copy, and changes them
only while ``clk`` and ``ring_clk`` are stopped low. The shift clocks are made
inside each copy from ``clk``, so the tester's shift data is aligned with the
``scan_phase`` output, which toggles on each rising edge of ``shift_clk0``.
Each copy has 16 chains, four on each shift clock. The chain definition
(ports, shift clock, order and the inversion of each element) is a hand-off
view.

Power
-----

Supply bumps lie on a 50 um grid over the block, VDD and VSS alternating. The
block's grid is fed only over the pads' footprints on M9, and holds its own
static drop within 2.4% of the supply at 1.0 times the power of each
workload. The drops of the top's grid and package add to this, so the NPU's
budget for the whole path must allow for the block's share.

Hand-off views
--------------

Each copy is delivered with the views below. ``make views`` writes them into
``build/vpu/views`` from the routed database (``6_final.odb``) and the final
DEF, netlist and GDS, and ``make view-checks`` checks them. Each timing view
is written in a router session with the libraries of its corner alone, from
the constraints without ``set_driving_cell``, with that corner's SPEF read.
The figures in this section are those of run r08.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
     - Use at the top
   * - GDS
     - ``vpu.gds`` (94 MB)
     - a copy of the flow's merged GDS, the file that sign-off's drc and lvs
       read
     - the top's GDS merge
   * - Netlist
     - ``vpu.v`` (51,961 instances with the ten SRAMs), ``vpu_physical.v``
       (also the tap, fill and decap cells)
     - ``write_verilog`` on the final database, with and without
       ``-remove_cells`` for the physical-only cells
     - ``vpu.v`` for simulation, equivalence and the top's netlist,
       ``vpu_physical.v`` for a top-level LVS against a netlist
   * - Abstract
     - ``vpu.lef`` (1.6 MB)
     - the router's abstract for the signal pins, with the supplies, bumps and
       obstructions of the block added (see below)
     - placement and routing of the top
   * - Timing
     - ``vpu_MODE_CORNER.lib`` for ``func``, ``shift`` and ``capture`` at
       ``ss``, ``tt`` and ``ff`` (nine files of about 1 MB)
     - ``write_timing_model`` in one session for each mode and corner
     - timing of the top, each mode at each corner
   * - Clock insertion
     - ``vpu_clocks.txt``
     - the same sessions, from the propagated clocks
     - balancing the top's tree against each copy
   * - Parasitics
     - ``vpu_ss.spef``, ``vpu_tt.spef``, ``vpu_ff.spef`` (59 MB each)
     - one extraction of the final database with the platform's rules
     - flat timing of the top
   * - Constraints
     - ``vpu_func.sdc``, ``vpu_shift.sdc``, ``vpu_capture.sdc``, and
       ``constraints/`` with the source files
     - ``write_sdc`` of each mode's constraints without
       ``set_driving_cell``, read on the final database at SS
     - flat timing of the top, with every port budget's reference register
       named
   * - Scan chains
     - ``vpu_scan_chains.txt``
     - the chain record of the stitch step, with the shift settings added
     - test insertion at the top, pattern generation and the tester

The kit has one set of extraction rules, so the three SPEF files are the same
extraction. The slow and fast corners differ in the cells' Liberty only.

Sign-off's lvs holds the GDS to the final DEF, which has every cell that
``vpu_physical.v`` has. No Verilog netlist enters lvs. ``vpu.v`` is equal to
the flow's ``6_final.v`` apart from its first comment line.

Abstract
~~~~~~~~

The macro is the bounding box of the L, 237.87 x 160.11 um in r08. The kit's
technology LEF has no overlap layer, so the L itself can't be given and the
notch shows only as a region without obstructions. A neighbour placed in the
notch overlaps the block's bounding box, and the top's placement checks must
allow for that.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 66
     - operation port
   * - notch, facing east
     - M4
     - 130
     - tile port
   * - south
     - M5
     - 130
     - result port
   * - north
     - M5
     - 57
     - clocks, resets, ring, scan and test

The tile port's pins stand 0.096 um inside the notch's edge, which lies off
the M4 track grid. Every other pin touches its edge.

``VDD`` and ``VSS`` hold all their M8 and M9 metal as built (17,293 and 17,687
shapes in r08: the straps and the landings of the via stacks), and one port
of class ``BUMP`` on layer ``Pad`` for each bump of the floorplan (7 of
``VDD``, 6 of ``VSS``, each 16 um square). The block's grid is fed only there,
so the top's bumps must fall on these squares. M1 to M7 are obstructed over
the L, except for each signal pin, one routing pitch around it and the way
from it to the edge.

Timing views
~~~~~~~~~~~~

Every arc of a view refers to the block's pins ``clk`` and ``ring_clk``, with
the clock tree inside the arc. The views also give each clock's earliest and
latest sink as ``min_clock_tree_path`` and ``max_clock_tree_path`` (in
``func`` at SS, 65 and 446 ps for ``clk`` at an ideal input edge).

The port budgets count from the register nearest the mean clock arrival.
``vpu_clocks.txt`` gives, for each mode, corner and clock, the mean insertion
delay of the registers and the early and late insertion of that reference
register, all measured from the block's pin. They are measured behind the
constraints' port driving cell, because the edge that reaches the pin sets
the delay of every buffer of the tree: without it the late insertion of
``clk`` at SS reads 450.6 ps, with it 466.2 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - SS mean, early, late (ps)
     - TT mean (ps)
     - FF mean (ps)
   * - ``func``, ``capture``
     - ``clk``
     - 433.1, 400.0, 466.2
     - 315.9
     - 248.6
   * - ``func``, ``capture``
     - ``ring_clk``
     - 204.0, 188.4, 219.5
     - 145.9
     - 113.5
   * - ``shift``
     - ``shift_clk0`` to ``shift_clk3``
     - 414.0 to 419.8, 380.5 to 388.5, 447.5 to 451.8
     - 293.1 to 297.1
     - 224.9 to 227.6

The top times a copy as follows:

* ``clk`` and ``ring_clk`` are propagated to the block's pins. An ideal clock
  would take the view's clock tree off the clock's latency.
* The neighbours' registers are balanced to the arrival at the block's pin
  plus the reference register's insertion from ``vpu_clocks.txt``, early and
  late.
* The view already holds the block's derates, so none is applied to the
  instance again.
* In ``shift``, the scan ports are timed on the shift clocks, each ``clk``
  divided by four and ``shift_clk`` k rising k cycles of ``clk`` after
  ``shift_clk0``. Against ``clk`` at the pin this is a multicycle path of
  four for setup and three for hold, from the launching clock's side for
  outputs and from the capturing clock's side for inputs.
* The bounds on ``rst_n`` and ``ring_rst_n`` ignore clock latency, which a
  timing view can't hold: their arcs carry the synchronizer's clock latency,
  so the view gives them more slack than the block has (up to 362 ps at SS).
* In ``shift`` the functional ports are timed on ``shift_clk0`` and
  ``shift_clk2``. The view refers them to ``clk`` and loses the phase of the
  quarter whose register they reach, so their slack in the view is up to
  3,769 ps off. They carry no data in shift and must not be timed by the view
  there.

Scan chain definition
~~~~~~~~~~~~~~~~~~~~~

The definition is a text file. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``setting PORT LEVEL``
     - the level of a port while the chains shift: ``scan_en`` 1,
       ``test_mode`` 1, ``clk`` running, ``ring_clk`` 0 (it may stay stopped),
       ``rst_n`` and ``ring_rst_n`` any (``x``)
   * - ``shift_clock NAME SOURCE DIVIDER EDGE``
     - ``shift_clk`` k is ``clk`` divided by 4 and first rises on rising edge
       4 + k of ``clk`` after ``scan_en`` rises
   * - ``chain INDEX SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH``
     - one chain, chain k on ``scan_in[k]``, ``scan_out[k]`` and
       ``shift_clk`` k/4
   * - ``INDEX POSITION INSTANCE INVERTED``
     - one flop, position 0 next to ``scan_in``; ``INVERTED`` 1 where the
       flop holds the complement of the bit that entered at ``scan_in``

``scan_out`` shows the complement of the chain's last flop while ``scan_en``
is high and is low otherwise. The settings follow the test protocol of
Clocking. In r08 the 16 chains hold 418 to 422 flops, 6,717 in all.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make view-checks`` runs three checks, and fails if any of them fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - r08
   * - ``check-lef-pins``
     - every pin of the abstract against the final DEF: name, direction, use,
       layer, shape, the edge that it faces and its distance from it (at most
       1 um); ``VDD`` and ``VSS`` cover every supply pin shape of the DEF
     - 385 pins equal
   * - ``check-scan-view``
     - each chain traced in the final netlist from ``scan_in`` through the
       scan inputs, buffers and inverters to ``scan_out``, with its order,
       inversion and shift clock, against the definition; every scan flop on
       a chain; the shift settings
     - 16 chains, 6,717 flops equal
   * - ``top-harness``
     - the port slacks of one copy of the abstract and timing view under a top
       netlist (``tests/checks/vpu_harness.v``) against the block's own flat
       timing from the final database and SPEF, for each mode at each corner
     - within the tolerance below

The shift simulation of the own checks reads its chains from this definition
file, so the chains that it shifts through are those of the view. In r08 it
passed on the final netlist with the definition (no miss in 13,520 checked
bits, in Verilator and in four states).

The harness top has the block's ports as its own. It reads the view's clocks
and uncertainties from the mode's SDC view, balances virtual clocks for the
neighbours as above, and drives the ports with the port budgets, driving cell
and load of the constraints. Each port's setup and hold slack under the top is
compared with the block's own. A port that has a slack on one side only fails.
The block's flat timing counts a budget from the reference register's late
arrival for inputs and from its early arrival, less the reconvergence
pessimism of the shared clock path, for outputs. The top sees the register's
early and late insertion but no shared path, so outputs can differ by up to
the register's spread of late over early insertion. The tolerance is
therefore that spread plus 5 ps for the interpolation of the view's tables.
The resets and, in ``shift``, the functional ports are not compared in value,
for the reasons given under Timing views. Their arcs must still be present.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Slacks compared
     - Tolerance (ps)
     - Largest setup difference (ps)
     - Largest hold difference (ps)
   * - ``func`` SS
     - 722
     - 71.2
     - +13.3
     - -12.0
   * - ``func`` TT
     - 722
     - 49.6
     - +9.5
     - -8.2
   * - ``func`` FF
     - 722
     - 40.4
     - -8.5
     - -8.4
   * - ``shift`` SS
     - 66
     - 72.2
     - -20.1
     - -22.9
   * - ``shift`` TT
     - 66
     - 51.7
     - -13.4
     - -14.8
   * - ``shift`` FF
     - 66
     - 38.7
     - -8.8
     - -9.4
   * - ``capture`` SS
     - 712
     - 71.2
     - -10.2
     - -12.0
   * - ``capture`` TT
     - 712
     - 49.6
     - -7.4
     - -8.2
   * - ``capture`` FF
     - 712
     - 40.4
     - -8.5
     - -8.4

A difference is the slack under the top less the block's. At SS the inputs
differ by +2.0 to +8.3 ps and the outputs by -22.9 to +13.3 ps, the larger
spread being that of the shared clock path. A view of the wrong corner (the
TT view in place of the SS one) differs by up to 232 ps and fails.

Each check was run once on a bad input in r08, and failed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``op_data[5]`` moved 0.048 um north in a copy of ``vpu.lef``
     - ``check-lef-pins``: shapes differ for ``op_data[5]``
   * - the ``scan_out`` ports of chains 4 and 5 exchanged in a copy of the
       definition
     - ``check-scan-view``: chain 4 reaches ``scan_out[4]``, the view names
       ``scan_out[5]``, and the reverse
   * - flops 5 and 6 of chain 2 exchanged in a copy of the definition
     - ``check-scan-view``: chain 2 differs at position 5
   * - the setup arc of ``op_data[5]`` removed from a copy of
       ``vpu_func_ss.lib``
     - ``top-harness``: ``func`` SS, ``op_data[5]`` has a setup slack in the
       block and none under the top
   * - ``scan_phase`` removed from a copy of ``vpu.lef``
     - ``top-harness``: the pin is not in both the abstract and the timing
       view
   * - flops 5 and 6 of chain 2 exchanged, as input of the shift simulation
     - ``shift-sim``: 3 misses at ``scan_out`` of chain 2

Not checked here: the GDS and SPEF views beyond their making, the SDC views
beyond their clocks, timing with several copies under one top, and whether a
view counts the port driving cell into its arcs. The router's timing model
gave the same file with and without the driving cell in r08, so the harness
can't tell the two apart.
