Design review
=============

The architecture was reviewed against the requirements before design work,
by reviewers who had no part in it and worked concrete cases through it. A
second set of cases came later from a reading of the plan. Each finding below
has its failing case, its severity, the fix that was taken, and the test or
run that covers it. Bench runs are named by their plusargs (``test=...``),
unit tests by their runner under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Softmax of r0 into O0 and r1 into O1, a drain of O0, then softmax of r2
       into O0 while ``res_ready`` stays low. The drain still holds words of r0
       when r2's third pass overwrites the rest of O0, so the port sends r0's
       first words followed by r2's data.
     - high
     - One owner per bank. A compute that writes an output bank waits until
       the previous drain of that bank has read its last word.
     - bench ``test=stalls`` (that sequence with ``res_ready`` low for 600
       cycles after the drain's first beat, every beat against the model)
   * - R2
     - The stages reached only one of the two partial sums in 19 cycles. The
       end-of-row add of the partials is another two-cycle FP32 add, so a
       tile-bank read reached the row sum in 21 cycles, one over the limit.
     - high
     - Element select in the flight stage, the combine counted, every
       operation at the same depth. The path is exactly 20 cycles (Pipeline
       document).
     - own latency check ``make check-latency`` (20 cycles on RTL) and loop
       check on the synthesized netlist (one and two register stages)
   * - R3
     - With 9 or 10 lanes, pass 2 needs more than 128 bits a cycle from one
       single-port scratch bank, so throughput does not scale, and a fourth
       tree level adds two cycles to the 20-cycle path.
     - medium
     - ``LANES`` is 6 to 8, built at 8. The planned size is corrected from
       synthesis rather than the design padded or cut.
     - bench ``test=workload`` at 8 lanes (``FIGURE softmax_row_cycles``);
       elaboration and bench at 6 lanes not run (the data layout is fixed
       at eight elements a word)
   * - R4
     - The platform's macro models OR a write into the old word and give
       unknown read data on idle cycles, so from the first reuse of a scratch
       word every stored value is old OR new.
     - medium
     - Own macro models in which a write replaces the word and read data is
       unknown on idle cycles. Read data is used only in the cycle after the
       read, and int8 results are packed two cycles to a word.
     - unit test of the macro models (0xF0 then 0x0F reads 0x0F); bench
       ``test=workload`` (16 rows reusing S0 and S1)
   * - R5
     - Register writes crossed as held data with a toggle. A ring reset after
       an odd number of writes flipped the toggle and reloaded stale values
       mid-softmax; a core reset after an even number missed a write; a ring
       write during a core reset was kept or lost by parity.
     - high
     - Registers only in ``vpu_config``. Each access crosses over a four-phase
       request and acknowledge, and each side clears its half on its own reset
       and on a synchronized level saying the other side is in reset.
     - bench ``test=ring_reset`` and ``test=core_reset`` (resets after one and
       two writes during a softmax, a ring write during a core reset, a
       transfer on every port in the first cycle after each reset); ring unit
       tests
   * - R6
     - The scan ports were budgeted on the shift clocks, which are made inside
       the block, but no port carried a shift clock or its phase.
     - medium
     - Output ``scan_phase`` toggles on each rising edge of ``shift_clk0`` and
       is timed on it with the scan ports' 2 ns.
     - bench ``test=shift`` (``scan_phase`` against ``clk``); clock unit test
       of the shift-clock waveforms
   * - R7
     - Ready and valid outputs must drop at once on reset, which needs an
       asynchronous clear, and ASAP7 has no scan flop with one.
     - low
     - Synchronous resets everywhere. Each ready and valid output is its
       register through one AND gate with the inverted internal reset and the
       inverted ``test_mode``.
     - bench ``test=core_reset`` and ``test=shift`` (ports low in reset and in
       test mode); the scan swap's list of unswapped flops
   * - R8
     - With ``clk`` stopped high, three quarter multiplexers switch from a low
       shift clock to a high ``clk`` when ``scan_en`` falls, which is a rising
       edge at every flop of those quarters.
     - low
     - Clocks stop low at every change of ``scan_en`` or ``test_mode`` (test
       protocol in the Clocking document).
     - bench ``test=shift`` follows the protocol
   * - R9
     - Six 42 um banks need 252 um of edge with pins facing logic, and turning
       a bank by 90 degrees puts its M4 pins on a horizontal edge. The SRAM
       area from the LEF outlines is 9,129 um2, not 8,944.
     - high
     - Macros in R0 or MY. The 84 um banks in the south band and the 42 um
       banks in the north-west block, the two banks of a pair facing each
       other across one channel. The core is recomputed from the LEF areas.
     - floorplan generator's fit check; CI floorplan check (orientation,
       channels, pin sides)
   * - R10
     - About 40 mW over 32,400 um2 fed from six or seven bumps a rail, each as
       one point, scales to about 4% of drop against the 2.4% limit.
     - high
     - An M9 strap under every bump column, dense M8 and M9, each bump fed
       over its 16 um pad, and an estimate on the floorplan's grid before
       placement.
     - early IR estimate on the floorplan grid; sign-off ir check
       (r13-closure: 1.53% VDD, 1.84% VSS)
   * - R11
     - Sign-off judges IR at the power of one run per configuration, so the
       shift workload's drop was checked nowhere.
     - medium
     - A second sign-off configuration of the level, with the same locked
       limits, takes the shift run and the ``shift`` mode for its power.
     - sign-off ir check of the second configuration ``vpu-shift`` on the
       shift window of the shift run (r13-closure: 0.86% VDD, 0.78% VSS)
   * - R12
     - Summing even and odd partials by cycle parity makes the FP32 sum depend
       on where a stall falls, and gated registers on a port path can fall
       outside the port skew window.
     - low
     - Partials alternate by accepted element group. Port registers are not
       clock gated.
     - bench ``test=stalls`` (issue throttle set through the ring, results bit
       for bit); datapath unit test of the accumulator with bubbles; sign-off
       clocks check (passed in r05-clock-fix, r06-clean-signoff and
       r13-closure)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - ``rst_n`` falls while the DMA engine is mid-burst, and the asynchronous
       AND gate drops ``tile_ready`` inside the set-up window of the DMA's next
       edge, so the neighbour counts a beat that the unit did not take. The
       same holds for ``res_valid``, and for a ring request loaded on the edge
       at which ``ring_rst_n`` falls.
     - high
     - Each reset synchronizer's output passes through two further flops on
       its clock, and the synchronous resets and port gates are driven from
       the last one, so assertion is timed too.
     - bench ``test=core_reset``; clock and reset unit tests
   * - S2
     - Four identical copies share the ring, and nothing tells a copy its own
       address, so a write meant for one unit is applied by all four.
     - high
     - Addressing by position: every node lowers the frame's hop count as it
       forwards it, and the node that receives zero takes it.
     - ring unit test with two nodes in series; bench ``test=registers``
   * - S3
     - A core reset shorter than the ring's synchronizer delay lets the core
       apply a write whose frame then reports an error.
     - high
     - After a core reset, ``vpu_config`` holds its reset indication and keeps
       its half of the handshake cleared until the ring node acknowledges,
       through a synchronizer, that it has seen it.
     - ring unit test with core resets of one to three cycles at several
       phases
   * - S4
     - A core reset in mid-load leaves the DMA engine with the rest of its
       burst, which the unit would take as the start of the next tile.
     - medium
     - The DMA engine ends its burst before ``rst_n`` is released, and the
       operand buffer drops a drain that a reset cut short (Interface,
       Resets).
     - bench ``test=core_reset``

Release 1.1 change
------------------

The saturation flag of release 1.1 and its ECO plan (Release 1.1 change
document) had the same kind of review before the ECO script was written. The
reviewer had no part in the change and got only the Interface's new rows and
section and the plan. The clip table was checked for every product from 2^17
to 2^19, every exponent sum from 250 to 271 and both signs, with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - ``REQUANT`` of 16 elements with only element 0 clipping (200 at scale
       1.0). Element 0 is in the even group of its word, which waits in the
       pack register and is written with the odd group a cycle later. A flag
       qualified by the bank's write enable misses the clip, and the plan's
       claim that the flag is set at the bank write is false for even groups.
     - high
     - The qualifier is the write stage's valid, write and int8 bits of every
       group, not the bank write. The Interface gives the set edge as the end
       of the group's write-stage cycle, at or before the word's write.
     - bench ``test=saturation`` (a clip only in the even and only in the
       odd group of a word, with ``throttle`` 0 and 1; a bank-write
       qualifier that holds the even group's clip a cycle fails only at
       ``throttle`` 1)
   * - E2
     - Three wrong versions pass the planned tests: a qualifier that ignores
       int8 (a softmax at scale 64 whose first pass clips but whose stored
       results do not), one that ignores the pass's write flag (a
       ``NORM_SUM`` whose first pass clips), and a clear of bit 2 that also
       clears the error bit (STATUS 0x12 becomes 0x00 after a write of 0x4).
     - medium
     - The three cases join the saturation run. The sequencer marks only
       an operation's last pass as int8, and that pass always writes, so a
       qualifier without the write flag behaves exactly as the design does
       and no test can tell them apart (shown by a bench run on such a copy
       and by reading the sequencer, not by proof). The ``NORM_SUM`` case
       catches a qualifier on the valid bit alone.
     - bench ``test=saturation`` (each case fails on a copy of the RTL with
       the matching fault)
   * - E3
     - The plan allowed a register to be added in the layout if the new path
       missed. The netlist would then set the flag a cycle later than the RTL
       (a clear in the next cycle leaves 1 where the RTL reads 0), fail
       equivalence and the frozen clock tree, and a register without reset
       could set the flag after a two-cycle reset.
     - medium
     - No register is added by the ECO. A miss would change the RTL patch
       first (register with reset, reset winning over set) and the ECO
       would be made again. Reset wins over set, set over the write clear.
     - run r16-release11 (slack of the new path at SS and FF in every
       mode: at least +508 ps setup and +157 ps hold from the clip flags)
   * - E4
     - The largest significand product is 2047 x 255 = 0x7F701, below the
       e = 259 threshold 0x7F800, so that row is dead logic, and the e = 260
       negative tie 0x40400 = 2^10 x 257 is no product of two significands.
       Neither boundary can be tested, and mutants there survive.
     - low
     - The e = 259 row is dropped from the RTL patch and the ECO's logic.
       The unit test uses the reachable products next to each boundary.
     - datapath unit test of ``vpu_requant``
   * - E5
     - The plan's estimate of 150 gates of clip decode was low: synthesis of
       one lane's decode takes 25 to 32 cells.
     - low
     - The estimate follows the synthesis of the new logic (217 gates with
       the dead row, 152 without it), and the bound on added cells includes
       the fill cells of the split gaps.
     - run r16-release11 (161 cells added)

Speed grade plan (release 2.0)
------------------------------

The plan for the 900 MHz speed grade (Speed grade document) and its limits
were reviewed in one round before design work on the grade. The findings
and the points that the review left to the design each have a test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The plan kept release 1.0's outline and 54% utilization but asked for
       a new synthesis at 1.111 ns. Release 1.0 already fills the L to
       54.20%, so the floorplan check's 54% +- 0.5 leaves about 93 um2. Hold
       repair alone took about 70 um2 in release 1.0, and a netlist sized to
       meet 1.111 ns without Vt swaps grows by more, so the layout would fail
       the floorplan check only after a whole flow.
     - high
     - The area budget is part of the plan: about 93 um2 over release 1.0 for
       sizing, hold buffers and netlist growth. The period is closed by Vt
       swaps, which cost no area. The candidate netlist is judged at
       placement against the period and the budget; the numbers of release
       1.0's own layout asked for no new synthesis, and the flow's setup
       repair by sizing is not used.
     - run r21-grade-numbers (release 1.0's layout at 1.111 ns and swapped;
       placed slack and utilization of release 1.0's synthesis; 276 um2 of
       tree-stage sizing in a run that repaired setup); the floorplan check
       on the final layout (``make vpu900-check-final``)
   * - S2
     - The locked die-area goal was a window of 37,950 to 38,650 um2 on the
       bounding box. A netlist with 3% more cell area made the floorplan
       generator draw a die of about 239.5 x 161.2 um, which passed the goal
       while every edge and the notch moved out of the NPU's slot.
     - high
     - The outline is taken from release 1.0's floorplan, not generated
       anew, and the locked limits hold the die's width and height and the
       core's area instead of the window.
     - sign-off's goals ``die_width_um``, ``die_height_um`` and
       ``core_area_um2`` in ``vpu-900``; own comparison of the grade's final
       DEF with release 1.0's (``make vpu900-compare-floorplan``), which
       fails on a moved SRAM and a moved pin (``make
       compare-floorplan-faults``, in CI on release 1.0's placed layout)
   * - S3
     - Point left to the design: the power check compares the workload's
       ``clk`` period with the mode's, and the bench runs at the design
       description's 1.25 ns unless told otherwise.
     - \-
     - Each configuration's workload passes its power mode's period:
       ``+period_ns=1.111`` for the softmax workload, ``+period_ns=1.25``
       for the shift workload (the bench reads the first ``period_ns`` on
       its command line).
     - sign-off's power check in ``vpu-900`` and ``vpu-900-shift``
   * - S4
     - Point left to the design: the 1.111 ns crossing bound holds in
       ``shift`` too, where ``clk`` stays at 1.25 ns.
     - \-
     - The grade's shift SDC sets the crossing bound apart from the core
       period (``constraints/vpu900/vpu_shift.sdc``).
     - sign-off's sdc and constrained checks in ``vpu-900`` (every mode)
   * - S5
     - Point left to the design: the 256x128 banks' top-up for IR at
       900 MHz follows from their Liberty power at the new clock.
     - \-
     - In the softmax workload the 256x128 banks' top-up is 3.94 mW less
       their power in sign-off's own power report at 1.111 ns (2.562 mW),
       and the other SRAMs' Liberty power is above their figures. In the
       shift workload, where the SRAMs run on 200 MHz shift clocks and
       Liberty gives each 0.666 mW, every SRAM is topped up to its
       speed-grade figure, an estimate from above.
     - sign-off's power report of ``vpu-900`` and ``vpu-900-shift``
       (per-instance power of the SRAMs, r22-grade-signoff), and their ir
       check (r25-release20)
   * - S6
     - Point left to the design: the floorplan's early IR estimate scales
       its power density to 900 MHz.
     - \-
     - ``flow/ir_estimate.tcl`` scales the cells' 800 MHz density and the
       SRAMs' figures by 9/8 and adds the SLVT leakage of the numbers' swap.
     - ``make vpu900-ir-estimate`` (Speed grade document, Plan from numbers)
   * - S7
     - Point left to the design: release 2.0 keeps release 1.0's function
       and ``ID``, without release 1.1's saturation flag.
     - \-
     - The grade builds from release 1.0's sources and synthesis; release
       1.1's patches apply only to its own copy.
     - sign-off's bench, equiv and rtl checks in ``vpu-900`` on the design
       description's RTL (``test=registers`` reads ``ID``)

Review of the base-layer respin plan (release 1.2)
--------------------------------------------------

One reviewer read the requirements and the whole plan of release 1.2 with
the project as built, and looked for faults in ordinary operation, at
limits and mode changes, and against the budgets. The runs are described in
the Release 1.2 document and their records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - Release 1.3 adds a register through a spare flop. Sign-off's equiv
       compares its netlist with a new synthesis of its RTL, which in a flat
       run rebuilds the products of lanes 2 to 7 whenever the run holds
       another register; a metal-only ECO can't rebuild them.
     - high
     - Bottom-up synthesis: the lane module in a run of its own, joined as
       a fixed netlist into the run of the rest.
     - ``make vpu12-lane-variant``: a variant with one register outside the
       lanes, all eight lanes the same statement by statement; the
       comparison fails on a resized lane cell (r27-respin-numbers)
   * - P2
     - ``dont_touch`` binds only the resizer, so detailed placement,
       legalization and the tree builder move the spares, the flop
       included.
     - high
     - Every spare on a legal site with status LOCKED; the gates, tie cells
       and tie nets also under ``dont_touch``, the flop not.
     - the spare check's comparison of every stage's DEF with the insertion
       (r28-respin-layout, r29-release12)
   * - P3
     - With the channels kept free, the cells below the notch, in the result
       channel and at the north ends of the tile channels are 30 to 60 um
       from the nearest cluster.
     - high
     - Clusters in the result channel and the tile channels (their mouths
       and their middles); only the strip and the first rows along the SRAMs
       stay free.
     - the spare check's largest distance from a placed cell to a whole
       cluster, at most 20 um (r28-respin-layout)
   * - P4
     - 54.5% of the L leaves about 77 um2 over release 1.0 and release 1.1's
       function, and a netlist that grows as release 2.0's did would use it
       all, with the miss seen only at the final floorplan check.
     - high
     - The netlist is laid out without spares first, and its area sets the
       spare budget, which sets the pitch and the cluster contents.
     - r27-respin-numbers (layouts without spares, budget); the final
       floorplan check (r28-respin-layout)
   * - P5
     - Most leaves of ``clk``'s tree are clock gates' outputs, so a spare
       flop clocked from the nearest leaf would load only with an unrelated
       register group, and the leaf also fixes its shift clock.
     - high
     - An ECO clocks a spare flop from an ungated leaf of a named quarter
       and stitches it into that quarter's chain.
     - the spare check's distances from each cluster to the nearest ungated
       leaf of each quarter; ``doc/release_1_2_spares.csv``
   * - P6
     - Point left to the design: scan flops and fractional drives are on the
       flow's dont-use list, so the repair can't insert them.
     - \-
     - The spare step instantiates its cells itself, as the scan swap does.
     - the spare check's cluster contents on every stage (r28-respin-layout)
   * - P7
     - Point left to the design: spares inserted before the stitch would be
       stitched into chains, and the chain and scan checks would count them.
     - \-
     - The spare step runs after the scan stitch, and the chain, scan-view
       and share checks leave out ``spare_*`` by name.
     - the floorplan check's chain checks, the scan view check and the share
       check on release 1.2's final layout (r28-respin-layout)
   * - P8
     - Point left to the design: the spare step stays off in the builds of
       releases 1.0 and 2.0, whose DEFs stay as they are.
     - \-
     - The step runs only from release 1.2's hook, which only ``GRADE=12``
       sets; release 1.0's and 2.0's hooks and settings are unchanged.
     - release 1.0's synthesis and final DEF byte for byte those of
       r25-release20 (and so of a rebuild of r20-own-shift-power's commit)
       in the release's clean ``make signoff`` (r29-release12)
   * - P9
     - Point left to the design: with a fourth layout ``make signoff`` takes
       about 4.5 to 5 hours unless the grade's and the respin's layouts run
       side by side.
     - \-
     - ``grade-layout`` builds releases 2.0 and 1.2 side by side, and
       release 1.2's sign-off is a fourth stream of ``make signoff``.
     - the release's clean ``make signoff`` (r29-release12: 3 h 21 min,
       status 0)
