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

Each copy is delivered with its GDS, the final netlist, the constraints of
each mode (``func``, ``shift``, ``capture``), the scan chain definition, a LEF
abstract, Liberty timing views at the slow, typical and fast corners (each
written in a session with one corner loaded, from constraints without the
port driving cell), and SPEF. The make target ``views`` writes them from the
routed database into the build folder.
