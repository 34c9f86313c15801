Clocking
========

Jihlava-VPU runs on two functional clocks. The core clock ``clk`` (1.25 ns)
drives every register of the datapath, the sequencer and the register block
``vpu_config``. The ring clock ``ring_clk`` (10 ns) is asynchronous to it and
drives only the ring node ``vpu_ring_node``. In scan shift, four shift clocks
made from ``clk`` take over, each for a quarter of the registers. The clock
controller ``vpu_clock_ctrl`` (instance ``u_clock_ctrl``) holds the shift-clock
generator, the five clock multiplexers and both reset synchronizers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - port
     - 1.25 ns
     - the shift-clock generator, the core reset synchronizer, and through the
       quarter multiplexers every core register
   * - ``ring_clk``
     - port
     - 10 ns
     - the ring reset synchronizer, and through the ring multiplexer the ring
       node
   * - ``shift_clk0`` to ``shift_clk3``
     - generator registers on ``clk``
     - 5 ns
     - quarter clock k in shift, and the ring node on its quarter
   * - ``clk_q[3:0]``
     - quarter multiplexers
     - ``clk`` or 5 ns
     - the registers and clock gates of one quarter each
   * - ``ring_clk_q``
     - ring multiplexer
     - ``ring_clk`` or 5 ns
     - the ring node

Shift clocks
~~~~~~~~~~~~

The generator is a two-bit count, an armed flag and four divider registers
(``shift_q``), all on ``clk`` and cleared in every cycle in which ``scan_en``
is low. With ``scan_en`` high the count advances on every rising edge of
``clk``. From the third edge on the generator is armed, and divider register k
is high after edge 4 + k, 8 + k and so on, for exactly one ``clk`` cycle. Each
divider register drives a buffer, ``u_clock_ctrl/u_shift_buf_k`` (a
``BUFx4f``), and the generated clock ``shift_clk`` k is defined on that
buffer's output pin ``Y``, because a generated clock on a divider register's
own output stops the clock tree builder.

The levels below hold from the rising edge of ``clk`` named in the first
column until the next one. Edge 1 is the first rising edge after ``scan_en``
rises.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - ``shift_clk0``
     - ``shift_clk1``
     - ``shift_clk2``
     - ``shift_clk3``
     - ``scan_phase``
   * - before 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1, 2, 3
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 4
     - 1
     - 0
     - 0
     - 0
     - 1
   * - 5
     - 0
     - 1
     - 0
     - 0
     - 1
   * - 6
     - 0
     - 0
     - 1
     - 0
     - 1
   * - 7
     - 0
     - 0
     - 0
     - 1
     - 1
   * - 8
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 4 + 4m + k
     - k = 0
     - k = 1
     - k = 2
     - k = 3
     - (m + 1) mod 2

In the constraints each shift clock is ``clk`` divided by four with the edges
{1 + 2k, 3 + 2k, 9 + 2k} of its master.

scan_phase
~~~~~~~~~~

``scan_phase`` is a register on quarter clock 0 that toggles on every rising
edge while ``scan_en`` is high and is cleared while it is low. In shift,
quarter clock 0 is ``shift_clk0``, so the port toggles on each rising edge of
``shift_clk0`` and is launched by the clock that the port budget refers to. In
``func`` and ``capture`` it is cleared on the first edge of ``clk`` and stays
low. The tester aligns the data of chains 0 to 3 to its edges, and those of
chains 4 to 15 one, two and three ``clk`` cycles later.

Quarter and ring multiplexers
-----------------------------

Each multiplexer is the wrapper ``vpu_clock_mux``: an inverter on the select
and an ``AO22x2`` that passes ``clk0`` when the select is low and ``clk1`` when
it is high. Both are kit cells, instantiated by name, so synthesis keeps them
and the constraints find their pins.

.. list-table::
   :header-rows: 1

   * - Instance
     - ``A1`` (select low)
     - ``B1`` (select high)
     - ``Y``
   * - ``u_clock_ctrl/u_quarter_mux_k/u_mux``
     - ``clk``
     - ``shift_clk`` k
     - ``clk_q[k]``
   * - ``u_clock_ctrl/u_ring_mux/u_mux``
     - ``ring_clk``
     - ``shift_clk`` ``RING_QUARTER``
     - ``ring_clk_q``

The select of all five is ``scan_en``. The parameter ``RING_QUARTER`` of
``vpu_clock_ctrl`` names the quarter whose shift clock shifts the ring node's
registers, and the top sets it with the quarter balance of the
specification. The multiplexers have no glitch protection, because the
select changes only while both of its clocks are stopped low (see the test
protocol below).

Insertion delay and skew
------------------------

The insertion delay and skew of every clock are measured on the routed
layout with ``make clock-report``, in every mode at SS and FF. Each mode and
corner is timed in a session of its own, because a generated clock takes
part of its latency from the other corner when both are loaded. A session
reads the corner's Liberty (the SRAMs by their typical views), the final
database, the mode's constraints with the tree marked as built, and the
SPEF of that corner, and propagates every clock. The kit has one set of
extraction rules, so both SPEF files hold the same parasitics.

The sinks of a clock are the clock pins of the registers and SRAMs that its
rising edge reaches. Clock gates and the multiplexers pass the clock on and
are not sinks. The arrival at a sink is the mean of its early and late
arrival from the clock's source, so a shift clock's insertion runs from the
``clk`` port through its generator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - insertion delay
     - minimum, mean and maximum arrival over every sink of the clock
   * - skew
     - maximum less minimum arrival over every sink, and over the registers
       alone
   * - setup and hold skew
     - ``report_clock_skew``: the largest skew between two registers that a
       path joins, with uncertainty and the common-path credit

The same sessions give ``make paths``: the five worst setup paths at SS and
hold paths at FF of each mode, and in ``shift`` the five worst hold paths of
each shift clock beside the spread of that clock's own tree. Each path is
split into cell and wire delay from its launching clock pin, with its
number of cells and the clock latency at both ends as the check times them,
and is put down to the SRAM access (launched by an SRAM), to skew (the skew
against the check, less the common-path credit, reaches half of its cell
and wire delay), to wire delay (30% or more of it) or else to logic depth.
Both targets fail on a missing database, SPEF, session, clock or report
section and on a line that they cannot read. The figures of the final run
are in the integration notes (Clocks and resets) and in the run records.

Test protocol
-------------

``scan_en`` and ``test_mode`` change only while ``clk`` and ``ring_clk`` are
stopped low. With ``clk`` stopped high, three quarter multiplexers would
switch from a low shift clock to a high ``clk`` when ``scan_en`` falls, which
is a rising edge at every register of those quarters.

1. Stop ``clk`` and ``ring_clk`` low. Raise ``test_mode`` and ``scan_en``.
2. Restart ``clk``. ``shift_clk0`` first rises on the fourth rising edge of
   ``clk``, and the others follow one ``clk`` cycle apart. ``ring_clk`` may
   stay stopped, since the ring node shifts on its quarter's shift clock.
3. To capture, stop the clocks low and lower ``scan_en``. Pulse ``clk``,
   then pulse ``ring_clk`` once, rising at least two ``clk`` periods after
   the last rising edge of ``clk``, and keep ``clk`` low until the return to
   shift. The core's registers thus capture before the ring node's registers
   launch, and the ring node's registers capture what the core launched.
   Return to shift by step 1.
4. To leave test mode, stop the clocks low and lower both controls. Then
   assert ``rst_n`` and ``ring_rst_n`` with the clocks running, because the
   shifted contents are not a legal state.

While ``test_mode`` is high the reset pins are held inactive at the reset
synchronizers and their outputs are forced low, so the synchronizer
registers, which are not scanned, never reach the logic in ``capture``.

Resets
------

Each reset pin has its own synchronizer, ``vpu_reset_sync``, on its own
clock: ``u_clock_ctrl/u_core_reset_sync`` on ``clk`` gives ``rst``, and
``u_clock_ctrl/u_ring_reset_sync`` on ``ring_clk`` gives ``ring_rst``. Both
outputs are active high and drive synchronous resets only.

The first two stages are set asynchronously by the pin and release
synchronously, and two plain registers follow them. ``rst`` is the last of
the four, so in functional mode it changes only on a rising edge of its
clock, for assertion as well as release. An asynchronous assertion would
drop ``op_ready``, ``tile_ready`` and ``res_valid`` through their AND gates
at any time, also inside the neighbour's setup window. The port gates take
the same ``rst``.

A fifth plain register, ``after_test``, is set by ``test_mode`` at once
and cleared on the first rising edge at which the third stage is high, that
is by any reset at the pin. The last stage takes the OR of the third stage
and ``after_test``, so in test mode it is set on the first edge of its
clock, while the bypass holds the output low. When test mode ends, ``rst``
and ``ring_rst`` therefore rise with ``test_mode``'s fall, with the clocks
stopped, and stay high until each pin's own reset has passed its
synchronizer. Neither the logic nor the port gates act on the state that
the scan chains left, also when the clocks run before the resets of step 4
of the test protocol. The output is still the last stage alone, so the
crossing of ``ring_rst`` into ``vpu_config`` keeps one register as its
source. ``ring_clk`` runs in test mode only in capture (step 3): after a
test-mode session with no capture, ``ring_rst`` rises on the first
``ring_clk`` edge after test mode, and the ring node takes that one edge
from the shifted state.

.. list-table::
   :header-rows: 1

   * - Event
     - ``rst`` or ``ring_rst``
   * - pin falls between two rising edges
     - rises on the second rising edge after the fall
   * - pin rises between two rising edges
     - falls on the fourth rising edge after the rise
   * - ``test_mode`` high
     - low, whatever the pin
   * - ``test_mode`` falls, after an edge of the clock in test mode
     - rises at once; falls on the fourth rising edge after the pin rises
       from a reset that began after test mode

Both are within the four cycles of the interface. The clock must run while
the pin is low. A pin pulse shorter than a clock cycle still sets the first
two stages, and the reset is then asserted for two cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect in the clocking, ring and register units
   * - ``rst_n`` alone
     - registers of ``vpu_config`` to their reset values, ``core_ack`` low,
       ``core_hold`` high until the ring node has answered the reset (see the
       register handshake). The ring node keeps running, and answers accesses
       to this unit with the error bit.
   * - ``ring_rst_n`` alone
     - the ring node to idle, its frame dropped and its request low. The
       register block keeps every value and clears only its acknowledge.
   * - both, at power-up and after test mode
     - all of the above. The ring reset also clears the reset-episode bit of
       the register block, which no core reset changes, so the first reset
       after power-up must include ``ring_rst_n``.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``ring_clk`` is a level through a
two-register synchronizer, ``vpu_sync``, or data held stable while such a
level is high and used only when the synchronized level is high. The
synchronizer registers are plain registers without reset, named ``stage1``
and ``stage2`` inside the instance, and only ``stage1`` reads the foreign
signal. They are scanned. No scan chain may end on a ``stage1``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Synchronizer
   * - ``ring_req``
     - ring, core
     - level
     - ``u_config/u_req_sync``
   * - ``ring_write``, ``ring_addr``, ``ring_wdata``
     - ring, core
     - held while ``ring_req`` is high
     - qualified by ``u_config/u_req_sync``
   * - ``ring_epoch``
     - ring, core
     - level
     - ``u_config/u_epoch_sync``
   * - ``ring_rst``
     - ring, core
     - level
     - ``u_config/u_ring_state_sync``
   * - ``core_ack``
     - core, ring
     - level
     - ``u_ring_node/u_ack_sync``
   * - ``core_rdata``, ``core_error``
     - core, ring
     - held while ``core_ack`` is high
     - qualified by ``u_ring_node/u_ack_sync``
   * - ``core_hold``
     - core, ring
     - level
     - ``u_ring_node/u_hold_sync``
   * - ``core_epoch``
     - core, ring
     - level
     - ``u_ring_node/u_epoch_sync``
   * - ``rst_n``
     - pin, ``clk``
     - reset
     - ``u_clock_ctrl/u_core_reset_sync``
   * - ``ring_rst_n``
     - pin, ``ring_clk``
     - reset
     - ``u_clock_ctrl/u_ring_reset_sync``
   * - ``scan_en``, ``test_mode``
     - pins
     - static in each mode
     - none

Every crossing path is bounded by ``set_max_delay`` 1.25 ns with
``-ignore_clock_latency``. In ``func`` and ``shift`` it has no hold check,
because the clocks are asynchronous. In ``capture`` the hold checks stay,
timed as the test protocol pulses the clocks: a path from ``ring_clk`` to
``clk`` has a minimum delay of minus two ``clk`` periods, because
``ring_clk`` rises at least that long after the ``clk`` edge that captures,
and a path from ``clk`` to ``ring_clk`` is checked on the common edge, which
is stricter than the protocol.

Register handshake
------------------

The ring node passes each access addressed to its unit to ``vpu_config``
over a four-phase request and acknowledge. The frame store of the node holds
the address and data, so they are stable for as long as the request is high.

1. The node holds a whole frame with a hop count of 0. If the core is
   available (below) and ``core_ack`` is seen low, it raises ``ring_req``.
2. ``vpu_config`` sees the request high, is itself out of reset, sees the ring
   out of reset and the core available. In that cycle it carries out the
   access: a write changes the register, a read samples it. In the same cycle
   it loads ``core_rdata`` and ``core_error`` and raises ``core_ack``.
3. The node sees the acknowledge high. For a read without error it copies
   ``core_rdata`` into data bytes 3 to 6, it sets the error bit if
   ``core_error`` is high, lowers ``ring_req`` and sends the frame on.
4. ``vpu_config`` sees the request low and lowers ``core_ack``.

A transfer therefore takes effect exactly in the cycle in which the core
raises its acknowledge. ``core_rdata`` and ``core_error`` have no reset and
load only in that cycle, so a core reset never changes them while the node
may still sample them.

Reset cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring reset before step 2
     - the node lowers the request and drops the frame. The core never sees
       the request high again, and also ignores it while it sees the ring in
       reset, so the access is not carried out.
   * - ring reset after step 2
     - the access has been carried out. The frame is dropped, and the core
       lowers its acknowledge when it sees the request low or the ring in
       reset.
   * - core reset while the node waits in step 1 to 3
     - the core clears its acknowledge and its registers. The node sees the
       core unavailable, lowers the request and sends the frame with the error
       bit. An access that the core carried out just before the reset is
       undone by the reset itself, since the reset returns every register to
       its reset value.
   * - frame addressed during a core reset
     - the node finds the core unavailable in step 1 and sends the frame with
       the error bit, without a request.
   * - core reset of one to a few cycles around step 2
     - either the access is carried out after the reset and the frame has no
       error, or it is not carried out and the frame has the error bit. The
       reset-episode bit below ensures this.

After a core reset the register block holds ``core_hold`` high, and keeps its
acknowledge low, until the ring node has shown through a synchronizer that it
has seen the reset and lowered its request. Without that, a core reset of one
to three cycles can end before the node sees it: the core then carries out the
access of a request that is still high, while the node, which sees the reset
later, aborts that request and reports an error.

A plain level would not do as the node's answer, because an answer to an
earlier reset can still be high in the core's synchronizer when a new reset
starts. The core would then release its hold before the node has seen the new
reset. The answer therefore names the reset that it answers:

* ``core_epoch`` flips in the first cycle of a core reset, if the node has
  answered the previous one (``core_epoch`` equals the synchronized
  ``ring_epoch``). Otherwise the new reset merges with the one not yet
  answered. The bit is not changed by the core reset, and is cleared by the
  ring reset.
* ``core_hold`` is registered ``rst`` or (``core_epoch`` differs from the
  synchronized ``ring_epoch``).
* The node copies the synchronized ``core_epoch`` into ``ring_epoch`` only
  while it sees ``core_hold`` high and its own request is low.
* The node treats the core as unavailable while it sees ``core_hold`` high or
  a ``core_epoch`` that differs from ``ring_epoch``. It then aborts a waiting
  request with the error bit and raises no new one.
* The core carries out an access only with ``rst`` low, ``core_hold`` low and
  ``core_epoch`` equal to the synchronized ``ring_epoch``.

The node changes ``ring_epoch`` at least one ring cycle after it lowered
``ring_req``, and the core sees either change within three core cycles. The
core therefore sees the request low before it sees the answer, as long as a
ring cycle is longer than two core cycles. At the specified clocks it is
eight.

The node answers a reset within four ring cycles of its start (up to three
to see ``core_hold``, one to answer), and the core sees the answer within
three core cycles. Once it has, ``core_hold`` falls one core cycle after
``rst``, and the node sees it low within three ring cycles. A frame takes
seven ring cycles to arrive, so a frame whose first byte arrives on the first
ring cycle after ``rst_n`` rises, having been low for at least 45 ns, is
carried out without error.

Ring node
---------

The node samples ``ring_in_data`` and ``ring_in_frame`` into port registers on
every ring cycle and drives ``ring_out_data`` and ``ring_out_frame`` from
port registers. Neither group is clock gated. Each of the seven bytes of the
frame store has its own clock gate.

1. Receive. A rising edge of the sampled frame strobe in the idle state starts
   a frame. Byte k is stored in byte k of the store. After seven bytes the
   node stops taking bytes. If the strobe falls earlier, the node holds a
   short frame of that many bytes.
2. Decide. A whole frame with a hop count of 0 is addressed to this unit and
   goes through the register handshake above. Every other frame, and every
   short frame, is sent on unchanged apart from the hop count.
3. Send. The held bytes leave one a cycle with the strobe high. Byte 0 leaves
   as the hop count less one, modulo 256.

Bytes that arrive while the node holds or sends a frame are ignored, and a
frame that is under way when the node returns to idle is ignored up to its
end, since only a rising edge of the strobe starts a frame. The master sends a
frame only after the previous one has come back, so none is lost this way.

The strobe's port registers sample on every ring cycle, reset or not, and
the sampled strobe of the cycle before reads high while the ring node's
reset acts. A frame whose byte 0 is sampled while the reset acts, or that is
under way when the reset ends, is therefore dropped, and its tail is ignored
until the strobe falls. A frame whose byte 0 is sampled on the first ring
cycle after the reset ends is carried out.

The next node samples byte 0 ten ring cycles after this node sampled it,
when this node is not addressed: one cycle in the input port register, seven
to receive, one to decide and one in the output port register. An addressed
node with an idle core adds three ring cycles for the handshake at the
specified clocks.

Registers
---------

``vpu_config`` holds the registers of the interface. The ring node does not
decode the register address: address, write bit and data go to the core, and
the core answers with ``core_error`` for an address without a register or a
write to a read-only register. Where an error event of the sequencer and a write of 1 to bit 1 of
``STATUS`` fall in the same core cycle, the error stays set with the new
event's code, so no error is lost. A clearing write also clears the code.

``SCRATCH``, ``OPS_DONE``, ``ROW_MAX``, ``ROW_SUM`` and the response
(``core_rdata`` with ``core_error``) each sit behind a ``vpu_clock_gate``,
whose enable includes ``rst`` where the group has a reset. ``CONTROL`` and
``STATUS`` have fewer than eight bits and are not gated.

Scan
----

Every register under ``u_clock_ctrl`` stays out of the scan chains: the
generator (``count``, ``armed``, ``shift_q``), ``scan_phase`` and the four
stages and ``after_test`` of each reset synchronizer. Every other register of these units has a
synchronous reset or none and is scanned, the synchronizers included.

Verification
------------

The unit testbenches in ``tests/unit`` run in Verilator with the kit's cell
models for the multiplexer, buffer and clock-gate cells. ``run_ring.py`` builds
them and runs every test, and exits 1 on any miss, a build error or a
time-out. ``tb_ring`` places two units (clock controller, ring node and
register block each) in series on one ring, with ``ring_clk`` at 10.006 ns so
that its phase drifts against ``clk``, and a stand-in for the sequencer that
counts operations and posts row results at random. A monitor checks every core
cycle that ``SCRATCH`` and ``CONTROL`` change only to a value that a write in
flight carries, or to the reset value on an edge with ``rst`` high, and that
``OPS_DONE`` follows a model of the counts.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``shift``
     - the table of shift-clock levels and ``scan_phase`` over 64 edges, twice,
       the levels through the low half of ``clk``, ``ring_clk_q`` on its
       quarter, and the quarter clocks equal to ``clk`` outside shift
   * - ``reset_timing``
     - at nine phases of the pin against ``clk``: assertion on the second and
       release on the fourth rising edge, ``rst`` changing only on rising
       edges or with ``test_mode``; a pin pulse of half a cycle; the
       test-mode bypass; both resets high at once when test mode ends with
       the pins high, held with the clocks running until each pin's own
       reset, and released by it
   * - ``hop_addressing``
     - a write to unit 1 changes unit 1 alone and the reverse; reads of every
       register; errors for read-only registers and missing addresses;
       ``STATUS`` busy, first code and clear; a frame for neither unit; a short
       frame; a frame sent while a node holds another; the trip of ten ring
       cycles through a node and thirteen with an access
   * - ``ring_reset_one_write``, ``ring_reset_two_writes``
     - with the core busy, a ring reset after one and after two writes keeps
       every register; an access on the first ring cycle after the reset
       ends, and writes after it
   * - ``ring_reset_mid_transfer``
     - a ring reset at 80 points of a write: the register is old or new, and
       the next accesses work
   * - ``core_reset_one_write``, ``core_reset_two_writes``
     - with the core busy, a core reset after one and after two writes returns
       the registers to their reset values and no later reload happens; the
       other unit keeps its values; an access on the first ring cycle after
       the reset ends
   * - ``write_during_core_reset``
     - writes and a read during a core reset return the error bit and change
       nothing, during the reset or after it; the other unit is reached
       through the node of the unit in reset
   * - ``short_core_reset``
     - core resets of 1, 2 and 3 cycles at 140 points of a write each: a frame
       with the error bit leaves the register unchanged after the reset, a
       frame without it has the write seen, and both outcomes occur

Every test was also run once on a copy of the RTL with one fault put in, in
the build folder, and missed as follows.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test that missed
   * - node addressed at a hop count of 1
     - ``hop_addressing``
   * - ``CONTROL`` cleared by the ring reset
     - ``ring_reset_one_write``, ``ring_reset_two_writes``
   * - ring reset leaves the request high
     - ``ring_reset_mid_transfer``
   * - ``throttle`` not reset
     - ``core_reset_one_write``, ``core_reset_two_writes``
   * - ``core_hold`` not raised by the reset itself
     - ``write_during_core_reset``
   * - core accepts without the hold and episode checks
     - ``short_core_reset``
   * - generator armed one edge early
     - ``shift``
   * - ``rst`` taken from the second synchronizer stage
     - ``reset_timing``
   * - resets low after test mode until the pins' resets
     - ``reset_timing`` (3 misses on the synchronizer without ``after_test``)

Not checked here: the order of an error event and a clearing write in one
cycle (no test puts them in one cycle), the clock ratio on which the
handshake's order rests (the tests run only at the specified clocks), and
the netlist. The four-state reset simulation of the whole unit is not part of
these tests.
