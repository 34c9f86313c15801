Jihlava-VPU specification
=========================

Jihlava-VPU is the vector post-processing unit that sits beside one
matrix-engine cluster of the NPU. It takes int8 or int4 tiles from the DMA
engine, dequantizes them to BF16 or FP16, runs softmax, normalization and
element-wise work on eight SIMD lanes with a cross-lane reduction tree,
requantizes to int8 and hands the results to the matrix engine's operand
buffer. The NPU carries four of these units. This document describes one
unit, which is implemented flat as the level ``vpu`` in ASAP7 at 800 MHz,
with full scan on four staggered shift clocks and clock gating. A 900 MHz
speed grade of the same RTL, laid out anew in the same slot, is release 2.0
(Speed grade document).

The style follows two vision accelerators. *Myriad 2: "Eye of the
Computational Vision Storm"* (Hot Chips 26, 2014, slide "SIPP Computational
Imaging Hardware Accelerators") describes filters that compute one result
per pixel per cycle on a 16-bit floating-point datapath, with local
decoupling buffers and a pipeline stall controller. *TDA2x, a SoC Optimized
for Advanced Driver Assistance Systems* (sections 5.2, "EVE
VisionAccelerationPAC", and 7, "EVE Programming Model") describes an
eight-lane SIMD engine with wide accumulators whose stores round and
saturate. This unit keeps one result per lane per cycle, decoupling buffers
behind a stall controller, half-precision intermediates with single-precision
sums, and round-and-saturate on store.

The specification is split by subject:

.. list-table::
   :header-rows: 1

   * - Document
     - Content
   * - Interface
     - ports, handshake, operations and their encoding, data layout, bank
       ordering, configuration ring, registers, resets and test mode
   * - Arithmetic
     - the internal format, rounding, dequantization, the exponent and
       reciprocal, the FP32 sums, the requantizer, and the datapath units'
       pipelines
   * - Pipeline
     - the sequencer, its engines and scoreboard, the pass programs, the
       pipeline table, the 20-cycle path, the row budget and the clock
       quarters of every register group
   * - Clocking
     - clocks, shift clocks, quarter multiplexers, the test protocol, resets,
       clock-domain crossings and the register handshake
   * - Floorplan
     - outline, macros, pins, power grid, bumps and the IR-drop budget
   * - Design review
     - the faults found in the plan, their fixes and the tests that cover them
   * - Integration
     - what the NPU top must provide and what it receives
   * - Speed grade
     - release 2.0, the 900 MHz grade of the same RTL in the same slot: its
       targets, the plan from the numbers of release 1.0's layout, the SLVT
       swap and the area and IR budgets

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``vpu_op_ingress``
     - skid buffer and four-entry queue on the operation port
   * - ``vpu_sequencer``
     - runs the operations in order on three engines (load, compute, drain)
       with a scoreboard of bank states
   * - ``vpu_tile_ingress``
     - skid buffer on the tile port, writes the tile and parameter banks
   * - ``vpu_bank_xbar``
     - arbitration and pipelined data paths between the ten SRAMs and their
       users
   * - ``vpu_dequant``
     - unpacks int8 or int4 and applies the group scale and zero point
   * - ``vpu_lane``
     - add, multiply, maximum, exponent and reciprocal, one result per cycle
   * - ``vpu_reduce_tree``
     - cross-lane FP32 sum tree and maximum tree
   * - ``vpu_row_accum``
     - running maximum, FP32 row sum, broadcast of the maximum and the
       reciprocal
   * - ``vpu_requant``
     - rounds to nearest even and saturates to int8
   * - ``vpu_stall_ctrl``
     - one stall signal for the lane pipeline's issue
   * - ``vpu_result_egress``
     - reads the output banks into a four-entry queue on the result port
   * - ``vpu_ring_node``
     - ring pass-through, frame decoding and the ring side of the register
       handshake
   * - ``vpu_config``
     - the registers and the core side of the register handshake
   * - ``vpu_clock_ctrl``
     - shift-clock generator, quarter-clock multiplexers, test-mode reset
       bypass

The SRAMs, clock gates, clock multiplexers and synchronizers are used only
through wrappers (``vpu_sram_tile``, ``vpu_sram_param``, ``vpu_sram_wide``,
``vpu_clock_gate``, ``vpu_clock_mux``, ``vpu_sync``, ``vpu_reset_sync``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Banks
     - Macro
     - Role
   * - T0 to T3
     - ``fakeram_256x64``
     - tile banks. T0 and T1 form pair A and T2 and T3 pair B, 128 bits by
       256 words each. The DMA engine fills one pair while the lanes read the
       other.
   * - P0, P1
     - ``fakeram7_256x32``
     - group scale (BF16) and zero point (int8), one group a word. P0 serves
       pair A and P1 pair B.
   * - S0, S1
     - ``fakeram_256x128``
     - scratch. One 512-element BF16 row takes 64 words. A pass reads one
       bank and writes the other.
   * - O0, O1
     - ``fakeram_256x128``
     - output. The lanes fill one while the result port drains the other.

All ten are single-port with one access a cycle, and read data is used only
in the cycle after the read. The project simulates them with its own models,
in which a write replaces the word and the read data is unknown on a cycle
without a read, because the platform's models OR a write into the old word.
The macros have typical-only Liberty, so timing through them carries a 10%
derate and every figure that rests on them is an estimate.

Lane count
----------

``LANES`` in ``vpu_pkg`` is 8. The architecture allows 6 to 8, because the
single-port 128-bit scratch banks carry eight BF16 values each way in pass 2
and no more, and nine or ten lanes would need a fourth tree level, which
breaks the 20-cycle latency. The data layout of the interface is fixed at
eight elements a scratch word, so a build with fewer lanes also needs a
changed layout in the bank crossbar. The cell count at eight lanes is given
in the runs table.

Main budgets
------------

Core clock
~~~~~~~~~~

The core clock has 1250 ps. The specification's uncertainty of 35 ps and the
5% on-chip variation on cells and nets leave about 1150 ps for the clock to
output delay, the logic and the setup time of a register to register path at
the slow corner (0.63 V, 100 C). The execute stage of a lane is the longest
piece of arithmetic and is given six cycles; the FP32 adders of the tree and
the row sum take two cycles each, and the running maximum one.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside delay (ps)
     - Left inside (ps)
     - Inside path
   * - operation input
     - 690
     - 525
     - port buffer to the skid register
   * - tile input
     - 500
     - 715
     - port buffer to the skid register
   * - result output
     - 560
     - 655
     - register, AND gate, port buffer
   * - ready outputs
     - 690, 500
     - 525, 715
     - register, AND gate, port buffer
   * - ring, in and out
     - 4000
     - 5965
     - on ``ring_clk``
   * - scan, in and out
     - 2000
     - 2965
     - on the chain's shift clock

The inside figure is the period less the outside delay and the setup
uncertainty. Every port register is a plain register without a clock gate,
so its clock arrival stays within the port skew window (5% of the period, or
30 ps).

Row throughput
~~~~~~~~~~~~~~

Softmax on a 512-element row takes three passes of 64 cycles with eight
lanes. The fill between passes is the wait for the maximum after pass 1 and
for the reciprocal of the sum after pass 2. The specification allows at most
64 cycles of fill a row in steady state, so a row may take at most 256
cycles. The measured figure comes from the testbench's sustained run and is
given in the runs table.

IR drop
~~~~~~~

The requirement holds static IR drop to 3% of the supply on each rail at 1.25
times the power of each workload. Drop scales with current, so the sign-off
limit is 2.4% at 1.0 times, checked once with the sustained softmax run and
once with the shift run. This block is the whole of the NPU level's share
only if the top's own drop to the bumps is counted separately. The
derivation of the grid is in the Floorplan document.

Verification
------------

The bit-exact Python model (``model/``) implements the Arithmetic document
and the Interface document's operations. It writes every case's inputs and
expected outputs to ``tests/cases``. The self-checking top-level testbench
(``tb/``) is written from this specification independently of the RTL, and
its runs are listed in ``design.json``. Unit testbenches under
``tests/unit`` check the datapath units against the model's vectors, the SRAM
models, and the ring and handshake against the reset cases of the Clocking
document.

RTL freeze
----------

The RTL is frozen at commit ``5622fc2``, the last change to ``rtl/`` and
``sim/``. The first whole sign-off runs of the routed block asked for no
change of the RTL, and the testbench covers 98.0% of its lines and 98.2% of
its branches (sign-off run r06-clean-signoff). From the freeze on, a change of the RTL needs a reason from a
report, a review finding or a failing test, written in its commit, and CI
runs sign-off's coverage check with the bench and the mutants. The one change
since the freeze, commit ``9dd3141``, touched the assertions alone: they now
start after four cycles of reset in a row, because the RTL's reset
simulation from random two-state starts failed at the first clock edge.
Synthesis gives the same netlist.
