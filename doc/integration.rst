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

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the clock arrival at the sinks of each clock, from the
clock's source to every register and SRAM clock pin that its rising edge
reaches, in run r13-closure (``make clock-report``: the final database, each
mode and corner in a session of its own with that corner's SPEF). A shift
clock counts from the ``clk`` port, through its generator. ``capture``
equals ``func``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Sinks (SRAMs)
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - ``func``
     - ``clk``
     - SS
     - 6,647 (10)
     - 90.7 / 426.7 / 448.9
     - 358.2
   * - ``func``
     - ``clk``
     - FF
     - 6,647 (10)
     - 43.3 / 240.8 / 265.7
     - 222.5
   * - ``func``
     - ``ring_clk``
     - SS
     - 96
     - 182.1 / 183.7 / 186.2
     - 4.2
   * - ``func``
     - ``ring_clk``
     - FF
     - 96
     - 94.8 / 97.0 / 99.8
     - 5.0
   * - ``shift``
     - ``shift_clk0``
     - SS / FF
     - 1,687
     - 430.7 / 447.3 / 455.3 and 230.5 / 237.9 / 246.5
     - 24.6 / 16.0
   * - ``shift``
     - ``shift_clk1``
     - SS / FF
     - 1,679 (2)
     - 368.1 / 441.9 / 451.6 and 197.0 / 235.2 / 244.5
     - 83.4 / 47.5
   * - ``shift``
     - ``shift_clk2``
     - SS / FF
     - 1,685 (6)
     - 335.7 / 438.2 / 465.6 and 168.6 / 234.7 / 261.6
     - 129.9 / 93.0
   * - ``shift``
     - ``shift_clk3``
     - SS / FF
     - 1,677 (2)
     - 397.2 / 448.6 / 462.6 and 208.6 / 239.0 / 252.0
     - 65.4 / 43.5

The skew of ``clk`` over all its sinks is set by the clock controller's
twelve registers, which sit ahead of the quarter multiplexers and are
clocked from 91 ps at SS. The 6,625 registers on the quarter trees arrive
between 410.9 and 442.2 ps at SS (31.3 ps of skew, mean 427.1 ps) and
between 228.7 and 254.8 ps at FF (26.1 ps), and the ten SRAM clock pins,
which have buffers of their own, between 351.5 and 448.9 ps at SS. Each
shift clock's spread comes from its SRAMs and, for ``shift_clk2``, from the
ring node's 92 registers, whose tree is ``ring_clk``'s and arrives about
50 ps before the rest. In ``shift``, ``clk`` reaches only the clock
controller's 11 registers and ``ring_clk`` only the ring's reset
synchronizer. The timing views' ``vpu_clocks.txt`` gives the insertion of
the register that each port budget counts from.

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
of nodes that lie before the target, and every node lowers it by one. So
the first copy after the master takes hop count 0, the second 1, the third
2 and the fourth 3, and a frame with hop count 4 or more passes all four
unchanged but for its count. Every copy takes in a whole frame of seven
bytes before it sends it on, so a frame comes back to the master after at
least 4 x 7 ``ring_clk`` cycles. The master keeps one frame on the ring at a
time, and a frame that returns with its error bit set changed nothing. The
copies need no identity of their own, so all four are the same layout.

Test
----

The top drives ``scan_en`` and ``test_mode`` to every copy, and changes them
only while ``clk`` and ``ring_clk`` are stopped low. The shift clocks are made
inside each copy from ``clk``, so the tester's shift data is aligned with the
``scan_phase`` output, which toggles on each rising edge of ``shift_clk0``.
Each copy has 16 chains, four on each shift clock. The chain definition
(ports, shift clock, order and the inversion of each element) is a hand-off
view.

.. list-table::
   :header-rows: 1

   * - Signal
     - Shift
     - Capture
   * - ``clk``
     - driven by the tester, 800 MHz at most, started after ``scan_en`` and
       ``test_mode`` rise with the clocks stopped low
     - one or more pulses with ``scan_en`` low
   * - ``ring_clk``
     - may stay stopped low
     - one pulse after the last ``clk`` pulse, rising at least two ``clk``
       periods after it, with ``clk`` low from then until shift
   * - ``scan_en``, ``test_mode``
     - high
     - ``scan_en`` low, ``test_mode`` high
   * - ``scan_in[15:0]``
     - driven by the tester, chains 4k to 4k+3 on ``shift_clk`` k
     - don't care
   * - ``rst_n``, ``ring_rst_n``
     - don't care, held inactive inside while ``test_mode`` is high
     - don't care
   * - ``shift_clk0`` to ``shift_clk3``
     - made inside from ``clk``, a quarter of its frequency, one ``clk``
       cycle apart
     - not used, the quarters take ``clk``
   * - ``scan_phase``
     - toggles on each rising edge of ``shift_clk0``; the tester aligns its
       data to it
     - low
   * - ``scan_out[15:0]``
     - the complement of each chain's last register (the definition gives
       the inversion of every element)
     - low

The functional outputs (``op_ready``, ``tile_ready``, ``res_valid``) are held
low while ``test_mode`` is high, so the neighbours see no transfer in test.
After test mode, both resets must be asserted with the clocks running,
because the shifted contents are not a legal state.

Shift current
-------------

In shift, each quarter of the registers takes its own shift clock, and the
four shift clocks rise one ``clk`` cycle apart (Clocking, section Shift
clocks). In every ``clk`` cycle only one quarter's registers, its clock tree
and the logic they drive switch, so the peak switching of a cycle is about
that of one quarter. The figures below measure that peak, and the peak of the
same run with all four quarters on ``shift_clk0``.

The figures come from the final netlist of run r13-closure (``final.v``,
with its DEF). The shift testbench runs in the simulator with the kit's cell models,
without cell delays and from a random register state, on the stimulus of the
shift simulation (844 shifts in each of its two shift phases), and every net
of the netlist is dumped. Toggles are counted in bins of one ``clk`` cycle
(1250 ps), each starting at a rising edge of ``clk``. The shift window of each
phase starts at the first rising edge of ``shift_clk0`` and ends one cycle
after the last rising edge of ``shift_clk3``, so the capture cycle and the
cycles before each phase's first shift edge are left out. The two windows hold
6752 cycles.

Each net is counted in one group.

.. list-table::
   :header-rows: 1

   * - Nets
     - Group
   * - the clock tree from the output of ``u_clock_ctrl/u_shift_buf_k`` through
       the quarter multiplexer, the tree buffers and the clock gates to the
       register and SRAM clock pins, and the ring node's tree on quarter 2
     - quarter k
   * - outputs of registers and SRAMs
     - the quarter of their clock
   * - logic between registers
     - the quarter with the most registers and SRAMs in the net's fan-in cone,
       ties to the lower quarter
   * - trees of ``clk`` and ``ring_clk``, the shift-clock generator, the reset
       synchronizers, input ports
     - other

Power is given in two ways. The scaled figure gives every toggle the same
share of sign-off's shift workload power, 20.7 mW over the shift window of
r13-closure, so the staggered mean is 20.7 mW by construction. That power
includes leakage and the 4.9 mW added on the SRAMs, which do not follow the
toggles, so the scaled peak is an upper estimate. The net figure is the
switching power of the nets alone, 0.5 C V\ :sup:`2` a toggle at 0.7 V, with C
the typical input capacitance of the loads from the Liberty views plus the
net's half perimeter times 0.173 fF/um (0.145 fF/um on clock nets). It leaves
out the cells' internal power and leakage.

.. list-table:: Toggles per ``clk`` cycle, run r13-closure
   :header-rows: 1

   * - Quarter
     - Staggered, mean
     - Staggered, peak
     - One shift clock, mean
     - One shift clock, peak
   * - ``shift_clk0``
     - 2334
     - 8659
     - 1930
     - 8738
   * - ``shift_clk1``
     - 1709
     - 6934
     - 1603
     - 6964
   * - ``shift_clk2``
     - 1383
     - 5969
     - 1310
     - 6032
   * - ``shift_clk3``
     - 1492
     - 6167
     - 1338
     - 6291
   * - other
     - 55
     - 64
     - 55
     - 64
   * - total
     - 6972
     - 9248
     - 6236
     - 26119

.. list-table:: Power per ``clk`` cycle in mW, scaled / net, run r13-closure
   :header-rows: 1

   * - Quarter
     - Staggered, mean
     - Staggered, peak
     - One shift clock, mean
     - One shift clock, peak
   * - ``shift_clk0``
     - 6.93 / 1.20
     - 25.73 / 4.52
     - 5.74 / 1.05
     - 25.96 / 4.57
   * - ``shift_clk1``
     - 5.08 / 1.26
     - 20.60 / 4.58
     - 4.76 / 1.12
     - 20.69 / 4.79
   * - ``shift_clk2``
     - 4.11 / 0.89
     - 17.73 / 3.51
     - 3.89 / 0.84
     - 17.92 / 3.54
   * - ``shift_clk3``
     - 4.43 / 0.86
     - 18.32 / 3.54
     - 3.98 / 0.80
     - 18.69 / 3.56
   * - other
     - 0.16 / 0.02
     - 0.19 / 0.04
     - 0.16 / 0.02
     - 0.19 / 0.04
   * - total
     - 20.72 / 4.24
     - 27.48 / 5.51
     - 18.53 / 3.83
     - 77.60 / 15.01

A quarter's peak and the total's peak are each taken over their own cycles.
With the stagger, the busiest cycle switches 9248 nets, and with one shift
clock 26119, 2.82 times as many. The ratio stays below four because the
quarters are not equally busy: quarter 0 peaks at 8659 toggles, quarters 2
and 3 at about 6000. The stagger raises the mean by 12% (6972 against 6236
toggles a cycle), which is expected of logic with inputs from several
quarters, since it can switch once for each quarter's edge instead of once.
For the package's test-mode budget, the staggered peak is 27.5 mW by the
scaled figure and 5.5 mW of net switching alone, against 77.6 mW and
15.0 mW with one shift clock.

The run with one shift clock is the same testbench with the plusarg
``+one_shift_clock``. It forces the outputs of ``u_clock_ctrl/u_shift_buf_1``
to ``u_shift_buf_3`` to follow the output of ``u_shift_buf_0``, so all four
quarter multiplexers pass ``shift_clk0`` and the design is unchanged. The
testbench checks at every edge of ``clk`` that the four quarter clocks are
equal. In the dumps, every cycle of this run with a toggle on one quarter's
tree must have toggles on all four trees, and no cycle of the staggered run
may have them. The shift data are still checked in that run, and pass, because
each quarter's ``scan_in`` and ``scan_out`` stay valid for the four cycles
between its shift edges.

The make target ``shift-current`` runs both cases on the stimulus that
``shift-sim`` writes and prints the table. It fails when either run misses,
when a dump or log is missing or cannot be read, or when the clock checks
above fail.

The following are not measured:

* Glitches. The simulation has no cell delays, so the figures count the
  settled changes of each net only.
* The current within a cycle. A bin gives the switching of one cycle, not
  its waveform, which depends on the skew of the tree and the depth of the
  logic.
* Changes to or from an unknown value, which are not counted. In the staggered
  run there are 1.08 million in the first shift phase and 0.80 million in the
  second. Some registers already hold an unknown
  value at the first shift edge, which then shifts out through the chain. The
  SRAM models start unknown, and the two functional cycles before the shift
  are the likely path into the registers. The logic behind the SRAM outputs
  stays partly unknown in both phases.
* The load of the output ports, and the routed length of the nets, for which
  the half perimeter stands in.
* Sign-off's 20.7 mW is the shift run of the unit's main testbench, not of
  this testbench, whose random data switch at a different rate.

Power
-----

Supply bumps lie on a 50 um grid over the block, VDD and VSS alternating,
each with a 16 um pad on M9. The block's grid is fed only over the pads'
footprints, at the feed points that the sign-off configuration lists (140
for VDD and 120 for VSS, every 4 um along each M9 strap that lies wholly
under a pad). The top must put its bumps on these points, because the
straps are aligned to them.

.. list-table:: Bumps, centres in die coordinates (um), lower left at the die's corner
   :header-rows: 1

   * - Row (y)
     - x 18.935
     - x 68.935
     - x 118.935
     - x 168.935
     - x 218.935
   * - 130.055
     - VDD
     - VSS
     - VDD
     - (notch)
     - (notch)
   * - 80.055
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 30.055
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The block's power and drop in run r13-closure (sign-off, SS timing, power
at TT from the gate-level activity of each workload):

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Drop VDD
     - Drop VSS
     - Limit at 1.0 times
   * - sustained softmax (``test=workload``, mode ``func``)
     - 40.6 mW (27.8 mW of it in the SRAMs)
     - 1.53% (10.7 mV)
     - 1.84% (12.9 mV)
     - 2.4%
   * - shift window of the shift run (``test=shift``, mode ``shift``)
     - 20.7 mW
     - 0.86% (6.0 mV)
     - 0.78% (5.5 mV)
     - 2.4%

The SRAMs' power is that of their Liberty plus 1.22 mW on each 256x128 bank,
which brings every SRAM at least to its accessed-every-cycle figure, so the
SRAM share is an estimate from above.

The limit on static drop is 3% of the supply per rail at 1.25 times the
power of each workload, at the block's bumps, which sign-off holds as 2.4% at
1.0 times. That budget covers the block's own grid from its bumps down. The
top's grid, the bumps and the package add their own drop ahead of the
bumps, so the NPU's budget for the whole supply path must hold the block's
3% and a share of its own on top. The four copies draw their current
through their own bumps, and the block's figures do not depend on where
the copies stand.

Pins
~~~~

The signal pins stand on the edges that face their neighbours, spread over
the tracks of each stretch in port order, buses by bit. The LEF abstract
gives every pin's shape.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Stretch (um, die coordinates)
   * - Operation (``op_*``)
     - west, M4
     - y 89.24 to 112.84
   * - Tile (``tile_*``)
     - the notch's west face, M4, 0.096 um inside the edge
     - y 97.58 to 158.11
   * - Result (``res_*``)
     - south, M5
     - x 178.76 to 214.82
   * - Clocks, resets, ring, scan and test control
     - north, west of the notch, M5
     - x 23.05 to 32.75, 66.15 to 75.86, 100.90 to 110.61, 144.01 to 155.84

Hand-off views
--------------

Each copy is delivered with the views below. ``make views`` writes them into
``build/vpu/views`` from the routed database (``6_final.odb``) and the final
DEF, netlist and GDS, and ``make view-checks`` checks them. Each timing view
is written in a router session with the libraries of its corner alone, from
the constraints without ``set_driving_cell``, with that corner's SPEF read.
The figures in this section are those of run r13-closure, except the
file sizes, the shape counts and the bad inputs, which are those of r08.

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

Release 1.1 has the same set of views, written by ``make eco1-views`` into
``build/eco1/views`` from the ECO's final database and checked by ``make
eco1-view-checks``. Its ports, pins, outline and clock trees are those of
release 1.0, so a top built with release 1.0's abstract takes release 1.1's
GDS unchanged. Its netlist has the nine new flip-flops and the ECO's gates,
its scan chain definition has the new flip-flops in chains 1, 3, 4, 6, 8, 10,
12 and 14 (two in 14), and its timing views and SPEF are those of the ECO's
layout. Software tells the releases apart by ``ID`` (Interface, Registers).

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
Clocking. In r13-closure the 16 chains hold 417 to 422 flops, 6,717 in
all.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make view-checks`` runs three checks, and fails if any of them fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - r13-closure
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
     - 16 chains, 6,717 flops equal (after the tracer's limit was raised
       from 8 to 64 buffers, see the run record)
   * - ``top-harness``
     - the port slacks of one copy of the abstract and timing view under a top
       netlist (``tests/checks/vpu_harness.v``) against the block's own flat
       timing from the final database and SPEF, for each mode at each corner
     - within the tolerance below

The shift simulation of the own checks reads its chains from this definition
file, so the chains that it shifts through are those of the view. In
r13-closure it passed on the final netlist with the definition (no miss in
20,195 checked bits, in Verilator and in four states).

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
     - 61.3
     - +21.7
     - -19.2
   * - ``func`` TT
     - 722
     - 46.5
     - +13.7
     - +10.4
   * - ``func`` FF
     - 722
     - 35.9
     - +9.5
     - +9.0
   * - ``shift`` SS
     - 66
     - 69.7
     - -17.2
     - -14.8
   * - ``shift`` TT
     - 66
     - 52.9
     - -22.0
     - -18.4
   * - ``shift`` FF
     - 66
     - 39.9
     - -12.4
     - -8.5
   * - ``capture`` SS
     - 712
     - 61.3
     - +9.3
     - +10.7
   * - ``capture`` TT
     - 712
     - 46.5
     - -6.6
     - +8.8
   * - ``capture`` FF
     - 712
     - 35.9
     - -5.4
     - +7.7

A difference is the slack under the top less the block's. The largest
differences are on the tile and operation handshake outputs and the scan
ports, where the shared clock path is longest. A view of the wrong corner (the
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

Speed grade 900 MHz (release 2.0)
---------------------------------

Release 2.0 is the same RTL laid out anew in the same slot (Speed grade
document). A top that places it provides what release 1.0 needs, with these
differences. The figures are those of run r25-release20 (the clean sign-off
of all three releases); the shift switching is that run's own check.

.. list-table::
   :header-rows: 1

   * - Input or figure
     - Release 2.0
   * - ``clk`` in functional operation and at-speed capture
     - 900 MHz (1.111 ns)
   * - ``clk`` in scan shift
     - 800 MHz (1.25 ns), so that the four shift clocks, ``clk`` divided by
       four inside the block, run at 200 MHz as in release 1.0: the top's
       clock source switches to the test frequency before ``scan_en`` is
       raised and back after it falls, with the clocks stopped as the test
       protocol gives (Clocking, section Test protocol)
   * - ``ring_clk``
     - 100 MHz, as release 1.0
   * - Port budgets
     - as release 1.0 in ns (operation 0.69, tile 0.50, result 0.56, ring
       4.0, scan 2.0), so each port keeps 0.139 ns less of the ``clk``
       period inside the block
   * - Resets
     - each bounded to one core period, 1.111 ns, in every mode
   * - Insertion of ``clk``, ``func``, min / mean / max
     - 91.7 / 423.4 / 452.2 ps at SS, 43.7 / 237.8 / 258.8 ps at FF
       (release 1.0: 90.7 / 426.7 / 448.9 and 43.3 / 240.8 / 265.7)
   * - Insertion of the shift clocks, mean at SS
     - 436.9 to 446.0 ps
   * - Power, softmax workload at 900 MHz (TT)
     - 45.7 mW, 31.1 mW of it the SRAMs at the speed grade's basis
   * - Power, shift window (TT)
     - 36.9 mW, 27.5 mW of it the SRAMs, each topped up to its speed-grade
       figure as if accessed every 1.111 ns cycle (the shift window's
       Liberty power of an SRAM is 0.67 mW)
   * - Static drop, VDD / VSS (limit 2.4% at 1.0 times)
     - 1.71% / 2.22% in the softmax workload, 1.19% / 1.44% in shift

The SRAMs of the speed grade draw 9/8 of release 1.0's accessed-every-cycle
figures (256x64 2.25 mW, 256x128 3.94 mW, 256x32 1.35 mW), the same energy an
access at the faster clock. The bumps, their pitch and the feed points are
release 1.0's.

Shift current: the grade's shift switching (``make vpu900-shift-current``,
the same method as in section Shift current on release 2.0's final netlist,
scaled to the 36.87 mW of r25-release20's ``vpu-900-shift``, 5.265 uW a
toggle):

.. list-table:: Busiest ``clk`` cycle of the shift window, release 2.0, run r25-release20
   :header-rows: 1

   * - Case
     - Toggles, mean / peak
     - Scaled mW, mean / peak
     - Net mW, mean / peak
   * - staggered
     - 7003 / 9244
     - 36.87 / 48.67
     - 4.33 / 5.71
   * - one shift clock
     - 6264 / 26206
     - 32.98 / 137.98
     - 3.92 / 15.43

The toggle counts are within 0.5% of release 1.0's (9244 against 9248 at the
staggered peak, 2.83 times that with one shift clock), since the netlist is
the same but for the grade's repairs and Vt. The scaled figures are larger
because the power they share out is: 20.9 mW of the 36.87 mW is the top-up
that takes every SRAM to its speed-grade figure as if accessed every cycle,
which the SRAMs on 200 MHz shift clocks do not draw. For the package's
test-mode budget, the net switching at the busiest staggered cycle is
5.7 mW (release 1.0: 5.5 mW), and the scaled 48.7 mW is an estimate from
above.

Views: ``make vpu900-views`` writes the same set of views into
``build/vpu900/views``, and ``make vpu900-view-checks`` checks them as
release 1.0's. The timing views are those of the grade's clocks: ``func``
and ``capture`` at 1.111 ns, ``shift`` at 1.25 ns with the shift clocks at
5 ns, each mode at SS, TT and FF in a session of its own, from the grade's
constraints (``constraints/vpu900``, which set the periods and read
release 1.0's mode files) without ``set_driving_cell``. The abstract's pins,
outline and obstructions are release 1.0's, since the floorplan is, and the
SRAMs, ports and clock pins are where release 1.0 has them; a top built for
release 1.0 takes release 2.0's views with its clock raised and its test
clock source added, and rebalances its tree to the insertion above.

Respin with spare cells (release 1.2)
-------------------------------------

Release 1.2 is release 1.1's function laid out anew in the same slot at
800 MHz (Release 1.2 document). A top that places it provides what release
1.0 needs, with the same pins, outline, clocks, port budgets, bumps and
feed points; the floorplan comparison with release 1.0's final layout
finds the die, rows, notch, all 385 pins and the ten SRAMs equal. What
changes for the top is the function of release 1.1: ``STATUS`` bit 2 is the
saturation flag and ``ID`` reads version 0x02 (Interface,
section Registers). Software that reads ``ID`` can tell the releases apart.

The figures of run r29-release12 (the clean sign-off of the layout) are
within release 1.0's: 40.3 mW in the softmax workload and 20.7 mW in the
shift window at TT, static drop 1.52% / 1.58% (VDD / VSS) and 0.63% /
0.75%, port skew of ``clk`` 17.4 ps at SS, insertion of ``clk`` 411.9 ps
mean at SS and 235.8 ps at FF (release 1.0: 426.7 and 240.8). The shift
switching at the busiest staggered cycle is 9,279 toggles (26,171 with one
shift clock), 27.1 mW scaled to the release's own 20.66 mW and 5.8 mW of
net switching.

The block carries 37 clusters of spare cells for fixes in metal alone.
``doc/release_1_2_spares.csv`` lists each spare cell with its kit cell,
place and cluster, and for each quarter the distance to the nearest ungated
leaf of that quarter's clock and the leaf's net; it is generated from the
final layout by ``checks/spare_table.py`` (``make vpu12-spare-table``). A
spare flip-flop is clocked from such a leaf, not from a clock gate's
output, and stitched into that quarter's chain, which changes the chain
definition view; its clock, scan enable and inputs are tied until then.
Views: ``make vpu12-views`` writes the same set as release 1.0's into
``build/vpu12/views``, and ``make vpu12-view-checks`` checks them.
