Sequencer and pipeline
======================

Operations from the command processor pass through a four-entry queue into
the sequencer, which checks each one and starts it on one of three engines:
the load engine writes tile beats into a tile pair or a parameter bank, the
compute engine runs the passes of every other operation through the lane
pipeline, and the drain engine reads an output bank into the result port's
queue. Operations start in the order received. Each engine runs one
operation at a time, so a load, a compute and a drain can overlap, and a
per-bank scoreboard orders every access that meets on one bank. The lane
pipeline never stops. A cycle in which the sequencer does not issue carries a
bubble with its valid bit low through every stage.

This document describes the control units (``vpu_op_ingress``,
``vpu_sequencer``, ``vpu_stall_ctrl``, ``vpu_ctrl_pipe``, ``vpu_bank_xbar``,
``vpu_tile_ingress``, ``vpu_result_egress``) as built, the cycle of every
pipeline stage, and the assignment of the registers to the four quarter
clocks. The ports, the operation encoding and the ordering rules seen from
outside are those of the Interface document.

Operation flow
--------------

``op_data`` is sampled into a port register on every cycle and moves into
the queue on the next. ``op_ready`` is kept high while the queue and the port
register together hold three operations or fewer, so the queue never
overflows. The sequencer takes the queue's head into its decode register
only when that register is empty. A load, a drain or a dropped operation
therefore leaves one idle cycle in the decode register, while a compute
waits there until the compute engine takes it, which hides that cycle.

The decode register holds the operation word and its error code, which is
computed on the way in. Where several causes apply, code 1 is reported
before code 3, and code 3 before code 2, as in the operation-level model.
The ``group`` field is checked only for a tile source, and the parameter
range is computed only with a valid ``group``. A ``NOP`` or a dropped
operation is retired from the decode register and counts as finished.
The sequencer reports the busy state, each error with its code and the
number of operations finished in each cycle (up to three) to the registers.
A ``NOP`` or dropped operation waits one cycle in the rare cycle in which a
load, a compute and a drain all finish. The row maximum and the row sum go
to the registers straight from the row accumulator.

An engine that is free takes its operation from the decode register and
then waits on its own for the banks it needs, so that the next operation can
be decoded meanwhile. The load and drain engines take a ``LOAD`` or
``DRAIN`` whenever they are idle. The compute engine takes the next compute
in the cycle in which the previous one issues its last read, or at once when
idle, unless one of the start conditions in the next section holds it back.

Scoreboard
----------

The scoreboard keeps, for each bank, the accesses that started operations
still owe. The rules of the Interface document are implemented as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rule
     - Implementation
   * - A compute waits for every earlier load of its source pair and
       parameter bank
     - The compute engine does not take a compute with a tile source while
       the load engine runs a load of that pair or of its parameter bank.
   * - A load waits for every earlier compute that reads its bank
     - Each of pair A, pair B, P0 and P1 has a reading flag, set when a
       compute that reads it is taken and cleared when that compute issues
       its last read of the pair (the last group of pass 1 of ``SOFTMAX``,
       of the last pass otherwise). The load engine writes only while the
       flag of its target is clear. The flag reaches the load engine through
       a register.
   * - A compute waits for every earlier write to a source bank
     - S0, S1, O0 and O1 each have a counter of write passes issued and not
       yet landed, raised at the first group of a pass that writes the bank
       and lowered when that pass's last group reaches the write stage. A
       pass starts only when the counters of every bank it reads are zero.
   * - A drain waits for every earlier compute that writes its bank
     - The drain engine reads only while the bank's counter is zero and the
       operation in the compute engine does not write the bank. This
       permission reaches the drain engine through a register.
   * - A compute that writes an output bank waits for the previous drain of
       that bank to read its last word
     - The compute engine does not take a compute whose destination is the
       bank that the drain engine still has reads for.
   * - Writes after reads and writes after writes among computes
     - Every group writes exactly 12 cycles after its read, in issue order,
       so a later pass never writes a bank before an earlier pass has read
       it, and writes to one bank land in issue order.

Because every engine takes operations in order and every wait above refers
to an operation that was taken earlier, no two engines can wait for each
other. The crossbar asserts, in simulation, that no bank is read and written
in the same cycle.

Pass programs
-------------

Every pass reads ``16 (len + 1)`` elements as ``2 (len + 1)`` groups of eight,
one group a cycle. The lane function, the operand and the reduction of each
pass are:

.. list-table::
   :header-rows: 1

   * - Operation
     - Pass
     - Reads
     - Lane function
     - Operand
     - Reduction
     - Writes
   * - ``DEQUANT``, ``REQUANT``
     - 1
     - source
     - pass
     - none
     - none
     - destination
   * - ``ELTWISE``
     - 1
     - source, second row
     - add, multiply, maximum, exponent or reciprocal
     - scalar or second row
     - none
     - destination
   * - ``NORM_SUM``
     - 1
     - source
     - pass
     - none
     - sum
     - nothing
   * - ``NORM_SUM``
     - 2
     - source
     - multiply
     - broadcast reciprocal of the sum
     - none
     - destination
   * - ``NORM_MAX``
     - 1
     - source
     - pass
     - none
     - maximum magnitude, broadcast as its reciprocal
     - nothing
   * - ``NORM_MAX``
     - 2
     - source
     - multiply
     - broadcast reciprocal
     - none
     - destination
   * - ``SOFTMAX``
     - 1
     - tile pair
     - pass
     - none
     - maximum
     - S0, word 64 slot
   * - ``SOFTMAX``
     - 2
     - S0, word 64 slot
     - exp(x - b)
     - broadcast maximum
     - sum
     - S1, word 64 slot
   * - ``SOFTMAX``
     - 3
     - S1, word 64 slot
     - multiply
     - broadcast reciprocal of the sum
     - none
     - destination

Only the last pass stores int8 through the requantizer. A pass that uses the
broadcast starts only after the row accumulator has signalled the update
that the previous pass caused (``bcast_valid``). A pass with a reduction is
always followed by a pass of the same operation that uses its broadcast, so
at most one update is outstanding. The broadcast changes at the earliest 18
cycles after the last read of a reduction pass. Every lane keeps a
registered copy of the broadcast, one cycle behind it, and reads that copy 4
cycles after each read, so the groups of an earlier pass never see the new
value and the first group of the next pass always does.

The first pass of the next compute is issued in the cycle after the last
read of the previous one, without a bubble, when its start conditions hold.

Issue and stall control
-----------------------

``vpu_stall_ctrl`` gives the one issue-hold signal of the lane pipeline. It
holds the first group of a pass while a bank that the pass reads has write
passes in flight, while the write counter of its destination is full (seven
passes), or while the broadcast it needs is outstanding. Inside a pass only
the throttle holds. With ``CONTROL.throttle`` nonzero, the cycle after every
``throttle`` issued groups is held. The count runs across passes and
operations and restarts after each held cycle. The ports and the banks
between the DMA engine and the lanes, and between the lanes and the result
port, are the decoupling buffers. Their fill levels reach the pipeline only
through these start conditions, and the load and drain engines are paced by
their own queues.

Pipeline
--------

Cycles are counted from the read of a group, cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
     - Work
   * - -1
     - issue
     - ``vpu_sequencer``
     - address and controls of the group computed and registered
   * - 0
     - read
     - ``vpu_bank_xbar``, SRAM
     - registered addresses and chip enables at the banks
   * - 1
     - flight
     - ``vpu_bank_xbar``
     - bank data selected per lane (int8 or int4 unpack with sign
       extension, 16-bit slice of a scratch word, scalar or second-row
       operand, scale and zero point) and registered at the end of the cycle
   * - 2 to 3
     - dequantize
     - ``vpu_dequant``
     - (q - zero point) x scale, or a stored value, to F19
   * - 4 to 9
     - execute
     - ``vpu_lane`` x 8
     - lane function, result in F19 and in ``fmt``
   * - 10 to 11
     - requantize
     - ``vpu_requant`` x 8
     - int8 result, ``fmt`` result delayed alongside
   * - 12
     - write
     - ``vpu_bank_xbar``, SRAM
     - ``fmt`` results written as one word; int8 results of an even group
       held in the pack register and written with those of the odd group
   * - 10 to 15
     - tree
     - ``vpu_reduce_tree``
     - FP32 sum and maximum of the eight ``fmt`` results
   * - 16 to 17
     - accumulate
     - ``vpu_row_accum``
     - two FP32 partial sums by accepted group, running maximum
   * - 18 to 19
     - combine
     - ``vpu_row_accum``
     - row sum, the sum of the two partials

``vpu_ctrl_pipe`` carries each group's controls beside the data, one register
stage a cycle, and drops every field after its last use: the source format
at cycle 2, the lane function at 4, the requantizer scale and the tree
controls at 10, the write address at 12 and the accumulator controls at 16.
Each stage loads only behind a valid group. The lane controls of cycle 4 are
held in one copy a lane, on the lane's quarter, so that no register drives
the first stage of all eight lanes across the array. Every datapath unit samples its
controls in the cycle of its data, and simulation asserts that each unit's
output valid meets the control pipe's valid of the same cycle.

SRAM read data is used only in the cycle after the read, in the flight
stage, because the macros do not hold their output on idle cycles. Every
read of a tile pair reads both of its banks at one address. A pass of int8
results has an even number of groups, so the pack register is always
emptied by the pass's last group.

Row-sum latency
~~~~~~~~~~~~~~~

A tile-bank read reaches the combined row sum in exactly 20 cycles, the
limit of the requirements:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Register loaded at the end of cycle
   * - read (SRAM access)
     - 1
     - 0 (SRAM output)
   * - flight (element select)
     - 1
     - 1
   * - dequantize
     - 2
     - 3
   * - execute
     - 6
     - 9
   * - tree (widen, three two-cycle FP32 adders)
     - 6
     - 15
   * - accumulate (two-cycle FP32 loop)
     - 2
     - 17
   * - combine (two-cycle FP32 add)
     - 2
     - 19

The row-sum register is loaded at the end of cycle 19, and its valid pulse is
high in cycle 20. No stage can grow without taking a cycle from another.

Softmax row budget
~~~~~~~~~~~~~~~~~~

With ``t`` the cycle in which the last group of a pass enters the row
accumulator (16 cycles after its read), the accumulator signals the
broadcast of a maximum at ``t + 2`` and that of the reciprocal of a sum at
``t + 7``. The sequencer registers the signal, clears its wait on the next
edge and issues on the following one, so the next pass reads 21 cycles after
the last read of a maximum pass and 26 cycles after that of a sum pass.
Pass 3 of a row and pass 1 of the next row use different banks, so the next
row's pass 1 reads in the cycle after pass 3's last read. A 512-element row
therefore takes

  64 + 20 + 64 + 25 + 64 = 237 cycles

in steady state, against the limit of 256, provided that the next row's
tile pair and parameter bank are loaded and its output bank drained in time.
Loads and drains of the other banks overlap the passes. The figure of
record is ``FIGURE softmax_row_cycles`` of the top-level testbench's sustained
run.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Register behind the port
     - Flow control
   * - operation
     - ``op_data`` sampled every cycle; ``op_ready`` register, reset to 1
     - ready while the queue and the port register hold three or fewer, and
       ``CONTROL.op_enable`` is set
   * - tile
     - ``tile_data`` sampled every cycle; ``tile_ready`` register, reset to 1
     - ready while the two-entry skid buffer and the port register hold one
       beat or none and the next beat is owed to the running pair load;
       otherwise only while they are empty
   * - result
     - ``res_data`` and its valid register, loaded from the queue
     - a read is issued only while the words in flight and queued number
       three or fewer, counted without the current cycle's transfer

Each ready or valid output is its register through one AND gate with the
inverted internal reset and inverted ``test_mode``. A ready register resets
to 1, so every port accepts a transfer in the first cycle after its reset
ends. Tile beats that arrive before their ``LOAD`` wait in the skid buffer.
A parameter load writes the four words of a beat in four cycles. A beat that
the running pair load does not owe is taken only into an empty buffer, so
the beats of a parameter load, including those taken before it starts, are
at least four cycles apart (five in practice). The result queue holds
four words, the output register included, and cannot overflow under any
pattern of ``res_ready``. A drain has finished when its last word has entered
the queue. The registers behind the ports are not clock gated.

Quarter clocks
--------------

Every register is clocked by one of the four quarter clocks (``clk_q[0]`` to
``clk_q[3]``), or, in the ring node, by ``ring_clk_q``, which takes the shift
clock of quarter 2 in shift mode. Lane l and its requantizer are on quarter
l mod 4, and so is lane l's slice of the flight register. The single-clock
units are placed whole, and the units with registers on every quarter are
rotated as a whole, with the rotation set in ``vpu``. The SRAM clock pins
take the quarter of the registers that drive their addresses: T0 to T3, P0
and P1 quarter 2 (load engine), S0 and S1 quarter 3 (sequencer), O0 and O1
quarter 1 (drain read stage).

.. list-table:: Flops by instance and quarter
   :header-rows: 1

   * - Instance
     - Quarter 0
     - Quarter 1
     - Quarter 2
     - Quarter 3
   * - ``g_lane[0]``, ``g_lane[4]`` (lane and requantizer)
     - 644
     - 0
     - 0
     - 0
   * - ``g_lane[1]``, ``g_lane[5]``
     - 0
     - 644
     - 0
     - 0
   * - ``g_lane[2]``, ``g_lane[6]``
     - 0
     - 0
     - 644
     - 0
   * - ``g_lane[3]``, ``g_lane[7]``
     - 0
     - 0
     - 0
     - 644
   * - ``u_dequant``
     - 580
     - 0
     - 0
     - 0
   * - ``u_reduce_tree``
     - 0
     - 622
     - 0
     - 0
   * - ``u_row_accum``
     - 0
     - 0
     - 271
     - 0
   * - ``u_ring_node`` (``ring_clk_q``)
     - 0
     - 0
     - 92
     - 0
   * - ``u_sequencer``
     - 0
     - 0
     - 0
     - 270
   * - ``u_stall_ctrl``
     - 0
     - 0
     - 0
     - 5
   * - ``u_config``
     - 0
     - 0
     - 0
     - 168
   * - ``u_bank_xbar``
     - 88
     - 128
     - 64
     - 64
   * - ``u_ctrl_pipe``
     - 112
     - 124
     - 139
     - 132
   * - ``u_op_ingress``
     - 64
     - 64
     - 130
     - 71
   * - ``u_tile_ingress``
     - 43
     - 36
     - 182
     - 160
   * - ``u_result_egress``
     - 160
     - 64
     - 161
     - 166
   * - ``u_clock_ctrl`` (``scan_phase``)
     - 1
     - 0
     - 0
     - 0
   * - total
     - 1692
     - 1682
     - 1683
     - 1680

The four totals lie within 0.71% of their mean, against the limit of 2%.
The 15 flops of the shift-clock generator and the two reset synchronizers
(``u_clock_ctrl``) run on the raw clocks and stay out of the chains and out
of this table. ``scan_phase`` also stays out of the chains but is a sink of
quarter 0, so it is counted there.

The register groups of the units that use several quarters are placed as
follows (unit quarter j is quarter (j + rotation) mod 4 of the block).

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Rotation
     - Register groups and their unit quarter
   * - ``vpu_bank_xbar``
     - 0
     - flight register of lane l (32 flops) on l mod 4; scale and zero
       point (24) on 0; int8 pack register (64) on 1
   * - ``vpu_ctrl_pipe``
     - 1
     - valid bits (16) on 0; stage k (1 to 16) on k mod 4; the copy of the
       lane controls for lane l (5) on block quarter l mod 4, outside the
       rotation
   * - ``vpu_op_ingress``
     - 2
     - queue entry k (64) on k; port register, valid and ready (66) on 0;
       count and pointers (7) on 1
   * - ``vpu_tile_ingress``
     - 0
     - port register slice k (32) on k; port valid and ready on 0; skid
       entries (128 each) on 2 and 3; load command and counters (22) on 2;
       skid count and pointers on 1; count of beats owed to a pair load (9)
       on 0
   * - ``vpu_result_egress``
     - 2
     - output register slice k (32) on k; output valid on 0; queue entry k
       (128) on k; queue count and pointers on 1; drain command, read and
       landing stages (32) on 3

The counts come from ``tests/unit/quarter_balance.py``, run on the RTL of the
commit that last changed this table. The RTL is elaborated by Yosys
(``read_slang``, ``proc``, ``memory``, ``flatten``) with the kit cells and
the SRAM macros as black boxes, and written as JSON. The script follows the
clock of every flop back through the clock gates to a quarter clock, prints
the flops of each register group and of each quarter, and fails when the
spread of the four quarters, with the ring node's flops counted in quarter 2,
exceeds 2% of their mean. It was seen to fail (11.19%) when the ring node
was counted in quarter 0.

Clock gating
~~~~~~~~~~~~

Every register group of 8 bits or more with a load condition is behind a
``vpu_clock_gate``, whose test enable is ``scan_en``. The exceptions are the
registers behind the ports. The same netlist has 6009 of its 6752 flops
behind a gate, 89.0%, against the target of 85%. The ungated flops are the
port registers (about 330), each lane's copy of the broadcast (152 in all),
the single-bit state and the counters below 8 bits, and the issue-stage read
enables. The copies and the read enables load on every cycle.
