Interface
=========

Jihlava-VPU is seen from outside through four ports: operations from the
command processor, tiles from the DMA engine, results to the matrix engine's
operand buffer, and the configuration ring. This document gives what is seen
at those ports and in the registers, fully enough to build a testbench from.
The numbers of lanes, banks and words are those of the built configuration
(``LANES`` = 8).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - ``clk``
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - ``ring_clk``
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``op_valid``, ``op_ready``, ``op_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - decoded operations
   * - ``tile_valid``, ``tile_ready``, ``tile_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - tile and parameter data from the DMA engine
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - result words to the operand buffer
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ``ring_clk``
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ``ring_clk``
     - ring bytes to the next node
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ``shift_clk0`` to ``shift_clk3``
     - scan chains 0 to 15 (chain k on ``shift_clk`` k/4)
   * - ``scan_phase``
     - out
     - 1
     - ``shift_clk0``
     - toggles on every rising edge of ``shift_clk0``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - test control

The block has 383 signal pins. Bit 0 of every bus is the least significant.

Handshake
~~~~~~~~~

A transfer takes place on a rising edge of ``clk`` at which valid and ready
are both high. Once valid is high, the sender must hold it and the data
stable until the transfer. Ready may rise and fall at any time, and the
sender must not wait for ready before raising valid.

``op_ready``, ``tile_ready`` and ``res_valid`` are low while the core is in
reset and while ``test_mode`` is high. ``res_data`` is undefined whenever
``res_valid`` is low.

Operations
----------

The command processor sends one 64-bit operation per transfer. The unit
keeps a queue of four operations and starts them in order. Each operation is
run by one of three engines: the load engine (``LOAD``), the drain engine
(``DRAIN``) and the compute engine (every other operation). Up to one
operation of each kind runs at a time, so a load, a drain and a compute can
overlap. An operation that cannot start yet holds back every later one.

Bits 63 to 60 hold the opcode. Bits outside an operation's fields are
ignored.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Effect
   * - 0
     - ``NOP``
     - nothing
   * - 1
     - ``LOAD``
     - takes tile port beats into a tile pair or a parameter bank
   * - 2
     - ``DRAIN``
     - sends words of an output bank to the result port
   * - 3
     - ``DEQUANT``
     - copies a row, dequantized or converted, to a bank
   * - 4
     - ``SOFTMAX``
     - softmax of a tile row into an output bank, in three passes
   * - 5
     - ``NORM_SUM``
     - divides a row by its sum, in two passes
   * - 6
     - ``NORM_MAX``
     - divides a row by its largest magnitude, in two passes
   * - 7
     - ``ELTWISE``
     - add, multiply, maximum, exponent or reciprocal of each element
   * - 8
     - ``REQUANT``
     - rounds and saturates a row to int8 in an output bank
   * - 9 to 15
     - illegal
     - dropped with error code 1

Load and drain fields
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 53:52
     - ``target``
     - ``LOAD``: 0 tile pair A (T0, T1), 1 tile pair B (T2, T3), 2 parameter bank P0, 3 parameter bank P1
   * - 51:44
     - ``base``
     - ``LOAD``: first word written
   * - 43:36
     - ``count``
     - number of beats (``LOAD``) or words (``DRAIN``) minus one
   * - 30:29
     - ``dst``
     - ``DRAIN``: 2 output bank O0, 3 output bank O1; 0 and 1 are illegal
   * - 28:21
     - ``dst_base``
     - ``DRAIN``: first word read

A ``LOAD`` of a tile pair takes ``count`` + 1 beats and writes beat i to pair
word ``base`` + i. A pair word is 128 bits: bits 63:0 are held in the pair's
even bank (T0 or T2) and bits 127:64 in its odd bank (T1 or T3).

``tile_ready`` is high in every cycle in which a running ``LOAD`` of a tile
pair has room for its next beat, so a DMA engine that holds ``tile_valid``
high transfers one beat on every rising edge until the load's last beat. A
pair load has room from the cycle after it starts. While an earlier compute
still reads the pair, the port takes up to two beats and then waits for that
read to end (Bank ownership and order). A ``LOAD`` that reaches an
idle unit starts in the cycle after the second rising edge that follows its
transfer, so its beats are transferred on every edge from the fourth after
that transfer, apart from a first beat that the port may have taken before.

A ``LOAD`` of a parameter bank takes ``count`` + 1 beats and writes bits
32j+31:32j of beat i to parameter word ``base`` + 4i + j, for j from 0 to 3.
The bank is written one word a cycle, so such a load of n beats takes at
least 4n cycles. A beat that no running pair load owes is taken only into
an empty skid buffer, so the beats of a parameter load are at least four
cycles apart.

A ``DRAIN`` sends output words ``dst_base`` to ``dst_base`` + ``count`` in
order, one word per transfer.

A load or drain that would pass word 255 is dropped with error code 2.

Compute fields
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 59:55
     - ``len``
     - row length N = 16 (``len`` + 1) elements, 16 to 512
   * - 54
     - ``fmt``
     - format of computed values: 0 BF16, 1 FP16
   * - 53:52
     - ``src``
     - source row: 0 tile pair A, 1 tile pair B, 2 scratch S0, 3 scratch S1
   * - 51:44
     - ``src_base``
     - first word of the source row
   * - 43
     - ``qfmt``
     - tile source: 0 int8, 1 int4
   * - 42:39
     - ``group``
     - tile source: log2 of the group size, 4 to 9
   * - 38:31
     - ``param_base``
     - tile source: parameter word of the row's first group
   * - 30:29
     - ``dst``
     - destination: 0 S0, 1 S1, 2 O0, 3 O1
   * - 28:21
     - ``dst_base``
     - first word of the destination row
   * - 20
     - ``int8``
     - output destination: 1 stores int8 through the requantizer, 0 stores ``fmt`` values
   * - 19:17
     - ``func``
     - ``ELTWISE``: 0 add, 1 multiply, 2 maximum, 3 exponent, 4 reciprocal
   * - 16
     - ``operand``
     - ``ELTWISE``: 0 scalar, 1 second row
   * - 15:0
     - ``imm``
     - requantizer scale (BF16) where ``int8`` is 1; ``ELTWISE`` scalar (in ``fmt``); ``ELTWISE`` second row: bit 8 its scratch bank (0 S0, 1 S1) and bits 7:0 its first word

``SOFTMAX`` uses ``imm`` as its requantizer scale where ``int8`` is 1, and
bits 17:16 as the slot of its two intermediate rows, which lie at word
64 x slot of S0 and of S1.

Data layout
~~~~~~~~~~~

Element e of a row (e from 0 to N - 1) lies at:

.. list-table::
   :header-rows: 1

   * - Place
     - Word
     - Bits
   * - tile pair, int8
     - ``src_base`` + e / 16
     - 8 (e mod 16) + 7 : 8 (e mod 16), two's complement
   * - tile pair, int4
     - ``src_base`` + e / 32
     - 4 (e mod 32) + 3 : 4 (e mod 32), two's complement
   * - parameter bank
     - ``param_base`` + (e >> ``group``)
     - scale (BF16) in 15:0, zero point (int8) in 23:16; 31:24 unused
   * - scratch or output bank, ``fmt`` values
     - base + e / 8
     - 16 (e mod 8) + 15 : 16 (e mod 8)
   * - output bank, int8
     - base + e / 16
     - 8 (e mod 16) + 7 : 8 (e mod 16)

Pair A reads its parameters from P0 and pair B from P1. A row of 512 BF16
values takes 64 scratch words, and 512 int8 results take 32 output words.

Results
~~~~~~~

The arithmetic (internal format, rounding, dequantization, the exponent and
reciprocal, the FP32 sums and the requantizer) is defined in the
specification's Arithmetic section. With x the source row, dequantized from a
tile or read from scratch, each operation gives:

.. list-table::
   :header-rows: 1

   * - Operation
     - Passes
     - Result y
   * - ``DEQUANT``
     - 1
     - y = x
   * - ``ELTWISE``
     - 1
     - y = x + b, x b, max(x, b), exp(x) or recip(x), with b the scalar or the second row's element
   * - ``NORM_SUM``
     - 2
     - pass 1 sums x; pass 2 gives y = x recip(s)
   * - ``NORM_MAX``
     - 2
     - pass 1 finds m = max abs(x); pass 2 gives y = x recip(m)
   * - ``REQUANT``
     - 1
     - y = requant(x); ``dst`` must be O0 or O1 and ``int8`` 1
   * - ``SOFTMAX``
     - 3
     - pass 1 writes x to S0 and finds m = max(x); pass 2 writes e = exp(x - m) to S1 and sums e; pass 3 gives y = e recip(s)

Each result is stored in ``fmt``, or as int8 through the requantizer where
``int8`` is 1. The sum s and the maximum are those of the values as they are
stored in ``fmt``.

Illegal operations
~~~~~~~~~~~~~~~~~~

An operation is dropped, consumes no tile beat and writes nothing, and the
error flag and code are set, when:

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - opcode 9 to 15
   * - 2
     - a row, load or drain would pass word 255 of a bank, or a parameter word past 255
   * - 3
     - a field combination that the unit cannot run: ``group`` outside 4 to 9;
       ``dst`` equal to the source's bank or to the second row's bank; a second
       row in the source's bank; ``int8`` with a scratch ``dst``; ``func`` 5
       to 7 with ``ELTWISE``; ``int8`` with ``ELTWISE``; ``SOFTMAX`` from
       scratch or to scratch; ``REQUANT`` without ``int8``; ``DRAIN`` from
       scratch

Where several causes apply, code 1 is reported before code 3 and code 3
before code 2. The second row of an ``ELTWISE`` with ``operand`` 1 is checked
for every ``func``. ``group``, ``qfmt`` and ``param_base`` are checked only
for a tile source, and are ignored otherwise.

Bank ownership and order
------------------------

Every bank has one single-port SRAM, so one user at a time owns it. The
sequencer keeps, for every bank, the writes and reads still outstanding, and
starts an operation only when:

.. list-table::
   :header-rows: 1

   * - Operation
     - Waits for
   * - ``LOAD`` of a pair or parameter bank
     - every earlier compute that reads it to have read its last word
   * - compute
     - every earlier load of its source pair and parameter bank, and every
       earlier write to a source bank, to have finished; every earlier drain of
       its destination bank to have read its last word
   * - ``DRAIN``
     - every earlier compute that writes its bank to have written its last word

Requests that meet on one bank therefore take effect in operation order, and
every result is that of running the operations one at a time in the order
received. Operations on different banks overlap, and their order is free.

Configuration ring
------------------

The ring carries frames of seven bytes, one byte per ``ring_clk`` cycle, with
``ring_in_frame`` high for each byte of a frame. The master sends a frame only
after the previous one has come back.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - bit 7 write (1) or read (0); bit 6 error; bits 5:0 zero
   * - 2
     - register address
   * - 3 to 6
     - data, least significant byte first

Each node takes in a whole frame and then sends it on, with the hop count one
lower (modulo 256). The node that receives a hop count of 0 is addressed and
carries out the access before it sends the frame on. A read replaces the data
bytes with the register's value. A write leaves them as they were. The error
bit is set, and nothing changes, where the address holds no register, a
read-only register is written, or the core is in reset. A node ignores bytes
that arrive while it holds or sends a frame, and forwards a frame of fewer
than seven bytes, with its hop count lowered, without acting on it.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4A56_0208
     - 0x4A56 in bits 31:16, the version in bits 15:8 (0x02 from release
       1.1, 0x01 in release 1.0) and ``LANES`` in bits 7:0
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``op_enable`` (0 holds ``op_ready`` low); bits 11:8 ``throttle``
       (nonzero: the compute engine pauses one cycle after every ``throttle``
       issue cycles)
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 busy (an operation queued or running); bit 1 error, cleared by
       writing 1; bit 2 saturated (from release 1.1), cleared by writing 1;
       bits 7:4 code of the first error since it was cleared
   * - 0x03
     - ``OPS_DONE``
     - RO
     - 0
     - operations finished, wrapping at 2^32
   * - 0x04
     - ``SCRATCH``
     - RW
     - 0
     - free for software
   * - 0x05
     - ``ROW_MAX``
     - RO
     - 0
     - last maximum found by a pass, internal format in bits 18:0
   * - 0x06
     - ``ROW_SUM``
     - RO
     - 0
     - last row sum, FP32

An operation is finished when its last word has been written, read out to
the result port's queue, or, for a dropped operation or a ``NOP``, when it
leaves the decoder. A write to ``STATUS`` changes only bits 1 and 2. Bits 7:4
read 0 while the error bit is 0. An error in the same cycle as a write that
clears the error bit leaves the bit set, with the new code. Register bits
that the table does not name are reserved: software writes them as 0 and must
not rely on their value.

A frame that comes back with its error bit set carries its data bytes as they
were sent.

Saturation flag
~~~~~~~~~~~~~~~

``STATUS`` bit 2 (``saturated``) exists from release 1.1. Software that
calibrates a layer's quantization reads it to learn whether the requantizer
clipped any result, without reading the results back.

The bit is set when the requantizer writes an int8 result to an output bank
whose value, rounded to an integer with ties to even, lay outside -128 to
127, so that it was stored as -128 or 127. A value that rounds to exactly
-128 or 127 does not set it: 127.4 and -128.5 do not, 127.5 and -128.6 do.
Every operation that stores int8 results counts, that is ``REQUANT`` and
every ``DEQUANT``, ``NORM_SUM``, ``NORM_MAX`` and ``SOFTMAX`` with ``int8``
1, whatever lane holds the result. Only results written to an output bank
count. Values that a pass writes to scratch in ``fmt``, and the requantizer's
output in cycles that store no int8 result, never set it. An illegal
operation is dropped before it runs, so its values never set the bit. An
operation that ``rst_n`` cuts short loses its remaining results with the
reset, and the bit is cleared by that reset.

The bit is set at the rising edge of ``clk`` that ends the write stage's
cycle of the clipped result's group of eight. That is the edge at which the
word is written for the odd group of a word, and an earlier one for the even
group, whose results wait in the pack register for the odd group's. It is at
least one cycle before ``OPS_DONE`` counts the operation, so a ring read of
``STATUS`` that follows a read of ``OPS_DONE`` showing the operation finished
reports its clips.

Writing 1 to bit 2 clears the bit. A clipped result whose group sets the
bit in the same cycle as that write leaves it set, as an error does for the
error bit, so no clip is lost. ``rst_n`` wins over both. Writing 1 to bit 1 clears only the error bit, and writing 1 to
bit 2 only the saturated bit. ``rst_n`` clears the bit. ``ring_rst_n`` alone
leaves it as it was.

Resets
------

Both resets are asserted low at any time and released through synchronizers.
A reset takes effect on the unit's own logic within four cycles of its clock
after the pin falls, and ends within four cycles after it rises. The clock
must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - clears the operation queue, the engines, the bank states and the
       registers; ``op_ready``, ``tile_ready`` and ``res_valid`` are low
       until it ends. SRAM contents are kept but must be loaded again. A ring
       frame addressed to the unit during the reset, or whose access the reset
       cuts short, passes on with its error bit set and changes nothing. The
       ring keeps running.
   * - ``ring_rst_n`` alone
     - clears the ring node and drops the frame that it holds. An access that
       the core has not yet acknowledged is not carried out. The core keeps
       running with its register values.

The DMA engine must end any burst and hold ``tile_valid`` low before
``rst_n`` is released, so that the next ``LOAD`` starts with a new burst. The
operand buffer must drop the words of a drain that a reset cut short: after
the reset the unit sends nothing until a new ``DRAIN``. Every port accepts a
transfer on the first cycle after its reset ends.

Test mode
---------

``scan_en`` and ``test_mode`` change only while ``clk`` and ``ring_clk`` are
stopped low. In ``shift`` both are high, in ``capture`` only ``test_mode`` is
high, and in ``func`` both are low. While ``test_mode`` is high the resets
are held inactive, the ready and valid outputs are low, and the SRAMs are not
enabled while ``scan_en`` is high.

The shift clocks are made from ``clk``: ``shift_clk`` k is high for one
``clk`` cycle in four, ``shift_clk0`` first rises on the fourth rising edge of
``clk`` after ``scan_en`` rises, and each of the others rises one ``clk``
cycle after the one before. ``scan_phase`` toggles on each rising edge of
``shift_clk0``. Chain k shifts on ``shift_clk`` k/4. After test mode both
resets must be asserted before the unit is used again.
