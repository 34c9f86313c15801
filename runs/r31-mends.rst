r31-mends
=========

The mends of the ring node, of the functional assertions in test mode and
of the capture timing reach release 1.0's RTL, which releases 1.0 and 2.0
lay out, and the patched copy that release 1.2 lays out, so all three were
laid out anew and signed off again. Release 1.1's ECO on release 1.0's
database, which release 1.2 replaces, was not mended and is no longer
built (its scripts run at commit ``f350900``).

The record's run is ``make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record RUN_NAME=r31-mends`` in the project's checkout at
commit ``6a39ad0``, with no file changed, from 16:22 to 19:27 UTC. Its
build folder held the layouts that trial 8 below had made from the same
files at the same thread counts. Releases 2.0 and 1.2 were taken as built,
since every stamp of theirs matched; release 1.0 was built again, because a
comment in ``flow/macro_place.tcl`` had changed since its trial, and its
final DEF came out byte for byte as in the trial (SHA-256 ``4daedae2...``).
A first start of the run stopped at once on the known fault of incremental
builds (the floorplan redone with an identical result removed the later
databases while the placement stamp stayed current); the placement stamp
was deleted and the run started again at 16:22.

Verdicts
--------

::

   SIGNOFF FAIL vpu (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vpu-shift (not signed off): 25 passed; failed: gatesim, power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vpu-900 (not signed off): 26 passed; failed: gatesim, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vpu-900-shift (not signed off): 24 passed; failed: gatesim, power, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-12-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable under ``--record``. In the shift configurations of releases 1.0 and 2.0, power and ir
could not run: they take their activity from ``test=shift`` on the final
netlist, which fails ("error run: the workload test=shift fails on the
final netlist").

Own checks: release 1.0's passed (floorplan, reset runs, the shift
simulation through the 16 chains with 0 misses, the grid's M5 widths) but
the shift switching, which had no shift power to scale to. Release 2.0's
floorplan check failed the grade's utilization budget (54.71% against 54%
+- 0.5; 8,007 um2 of cells, 231 um2 over release 1.0), and its shift
switching failed as release 1.0's. Release 1.2's own checks all passed: latency 20 cycles and loops, shares, the floorplan check and comparison, the reset runs, the shift simulation through the 16 chains with 0 misses, the shift switching (peak ratio 2.85), the clock report, both spare checks (farthest cell 19.60 um from a whole cluster). The view checks of all three releases passed (LEF pins, scan chain definition, top-level harness). The run ended with status 2, at 19:27, on the failures of releases 1.0 and 2.0.

The failures::

   FAIL  gatesim      19 of 20 items passed
           fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 misses in test shift,
           after: MISS at 4950.575 ns, cycle 3928: shift/s00: result word 112 (27ee3c13ec4ef3eef0cd207beded911b)
           beyond the 112 expected
   FAIL  clocks       26 of 30 items passed                                    (vpu-900 only)
           fail port_skew/func/SS/clk: 0.088357 ns (at most 0.05555), u_clock_ctrl.u_core_reset_sync.stage4$_DFF_P_/CLK
           at 0.3351, mean 0.4234; 68 of 356 port registers over
           fail port_skew/func/TT/clk: 0.064981 ns (at most 0.05555), ...; 4 of 356 port registers over
           fail port_skew/capture/SS/clk: 0.084952 ns (at most 0.05555), ...; 67 of 342 port registers over
           fail port_skew/capture/TT/clk: 0.06495 ns (at most 0.05555), ...; 3 of 342 port registers over

The same gatesim item fails in ``vpu`` and ``vpu-900``, from every start
state, with the same two misses; each start state's run gives another data
word (all ones from the all-ones start), so the words hold the SRAMs' start
contents. ``synth/test=shift`` passes on the synthesized netlist, which has
no scan chains, and every other test passes on both netlists. The bench's
shift test leaves test mode after a capture of eight ``clk`` cycles, starts
the clocks and lowers ``rst_n`` at once; the result port's valid is
``out_valid & ~rst & ~test_mode``, and ``rst`` follows ``rst_n`` through
the reset synchronizer, so for two core cycles the port offers what the
scanned state left in the result egress. Release 1.2's netlist, with its
own chain order, passes the same test. This reading comes from the logs
and the RTL; no waveform of the failing run was looked at.

The earlier ``make signoff`` of trial 4 failed ``vpu`` on goals and drc::

   FAIL  drc          3 of 4 items passed
           fail rule/M5.W.3: 8 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
           at (141.05, 85.12) in vpu, (141.05, 85.18) in vpu, (141.05, 82.05) in vpu and 5 more; stock blocks have none
   FAIL  goals        2 of 3 items passed
           fail die_area_um2/min: 37871 (at least 37950)


The trial runs, in order
------------------------

Each ran the flow of one release to GDS (``make gds THREADS=8``, ``make
GRADE=900 gds THREADS=8``, ``make GRADE=12 gds``, whose thread count is
pinned at 8) and was judged at global routing and after the post-route
ECO.

1. Release 1.0, strip at 30%, the platform's quarter of M6 held back
   (release 1.0's settings of ``f350900``), on an outline sized from the
   mended netlist: global routing left 6 gcell edges one track over on M6,
   across the tops of S1 and O0 at y 81 um and in the strip. The nets
   there join lane logic west of S1 with lane logic east of O0.
2. The same with the strip at 20% and 0.15 of M6 held back (releases 2.0's
   and 1.2's settings): 6 edges over again, at the same places.
3. 20% and 0.10 of M6: no overflow; setup +23.0 ps at SS and hold +13.5 ps
   at FF in the flow's timing after the ECO. Release 2.0 on it stopped in
   the ECO, whose setup guard allowed 2 ps of loss: hold repair took shift
   from 157.5 to 147.2 ps, then, with a floor of 50 ps on the guard, func
   from 10.7 to 6.3 ps through a hold buffer in front of
   ``u_tile_ingress.ready_q``. The grade's ECO floor became its routed swap
   target, 5 ps, and it passed; release 1.2 passed (setup +41.2 ps, hold
   +12.3 ps).
4. A first ``make signoff`` (in a clean clone of ``c897895``) was stopped
   after release 1.0's first configuration: SIGNOFF FAIL ``vpu`` on goals
   (``die_area_um2`` 37,871 against at least 37,950) and drc (8 markers of
   M5.W.3 at x 140.8 to 141.3 um, y 80.5 to 85.2 um). The synthesis of the
   mended RTL has 52,578 cells (53,453 before), and the floorplan generator
   had sized the outline from it; releases 2.0 and 1.2, whose goals fix
   release 1.0's die and core, would have failed the same goal. The
   markers are the grid's 480 nm M5 landing patches over stacks whose M4
   via is shorter at S1's west edge.
5. The outline fixed at the slot's core box (``a826b5e``), strip 20%, 0.10
   of M6: one gcell edge one track over on M4 in the strip over S1.
6. Strip 15%: no overflow, but setup -27.6 ps at SS in func and -62.1 ps in
   shift, on ``res_ready`` into ``u_result_egress.g_out[2].data``, through
   six hold buffers (247 ps) that the tree stage put in front of the
   register's D pin. Not adopted.
7. Strip 20%, a fifth of M4 and a tenth of M6 held back, the M5 patches
   shortened by 6 nm: the router left 28 'Rect Only' markers where the
   via's own M5 stuck out past the shortened patch, and the ECO stage
   stopped on them.
8. The same with the patches widened by 3 nm at each end (486 nm): release
   1.0 routed with no overflow and 0 router markers, +30.3 ps of setup and
   +11.0 ps of hold after the global route's repair, +34.0 ps of setup at
   SS and +10.3 ps of hold at FF after routing; the ECO had nothing to fix.
   Release 2.0: +8.3 ps of setup at SS in func and +5.2 ps of hold at FF in
   shift after the ECO (1,444 cells added, 216 resized), 9.83% SLVT after
   the routed swap. Release 1.2: +30.6 ps and +7.8 ps, the ECO had nothing
   to fix. These are the layouts that the record's run signed off.

Figures of r31-mends
--------------------

Worst paths from sign-off's slack check (setup is judged at SS)::

   vpu      setup/func/SS      49.1 ps  g_lane[1].u_lane.s3_zero -> g_lane[1].u_lane.s4_work[24]
   vpu      setup/shift/SS     55.7 ps  u_bank_xbar.g_flight[3].x_data[0] -> u_dequant.s1_x[64]
   vpu      hold/func/FF       10.1 ps  tile_data[30] -> u_tile_ingress.g_port[0].data[30]
   vpu-900  setup/func/SS      13.6 ps  u_bank_xbar.zero_point[1] -> u_dequant.s1_x[93]
   vpu-900  hold/func/FF       10.1 ps  tile_data[69] -> u_tile_ingress.g_port[2].data[5]
   vpu-12   setup/func/SS      43.9 ps  g_lane[0].u_lane.s4_work[13] -> g_lane[0].u_lane.s5_significand[4]
   vpu-12   setup/shift/SS     68.9 ps  u_reduce_tree.sum[28] -> u_row_accum.u_accumulate.stage_total[26]
   vpu-12   hold/func/FF        7.8 ps  u_reduce_tree.g_level_1[1].u_add.stage_sign -> ...g_level_2[0].u_add.stage_total[19]/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vpu``
     - ``vpu-900``
     - ``vpu-12``
   * - static drop, softmax, VDD / VSS
     - 1.54% / 1.60%
     - 1.73% / 1.82%
     - 1.52% / 1.59%
   * - static drop, shift, VDD / VSS
     - not measured: the shift workload's run (``test=shift`` on the final netlist) fails
     - not measured: the shift workload's run (``test=shift`` on the final netlist) fails
     - 0.80% / 0.78%
   * - power at TT, softmax / shift window
     - 40.56 / - mW
     - 45.89 / - mW
     - 40.34 / 20.67 mW
   * - port skew of ``clk`` at SS in func
     - 26.8 ps (limit 62.5)
     - 88.4 ps (limit 55.6)
     - 18.8 ps (limit 62.5)
   * - cells (sign-off's count) / synthesized
     - 52,468 / 52,578
     - 52,468 / 52,578
     - 53,602 / 53,624
   * - coverage lines / branches
     - 98.03% / 98.23%
     - 98.03% / 98.23%
     - 98.05% / 98.26%
   * - mutants all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 20 of 20

Hold between ``clk`` and ``ring_clk`` in capture, in the flow's timing of
the routed layout after the ECO at FF (``eco/*/capture.fast.summary``)::

   vpu      hold_clk_to_ring_clk paths 43 worst_ps 130.8   hold_ring_clk_to_clk paths 81 worst_ps 2387.7
   vpu900   hold_clk_to_ring_clk paths 43 worst_ps 159.4   hold_ring_clk_to_clk paths 81 worst_ps 2070.9
   vpu12    hold_clk_to_ring_clk paths 44 worst_ps 155.1   hold_ring_clk_to_clk paths 82 worst_ps 2365.6

The capture check of the flow's timing (``report_modes.tcl``) was run once
on release 1.0's placed database of trial 3 with ``crossing.sdc`` of
``f350900``: it stopped with "capture: no hold check from clk to ring_clk"
(0 paths), and with the new file it passed with 44 and 82 paths.

Tests of the mends, run here: the ring unit tests (``run_ring.py``) pass
with the mended ring node and fail with the one before (23 misses in
``ring_reset_pulse_in_frame``, 4 in ``frame_at_ring_reset_end``); the top
in shift (``run_shift_mode.py``) passes and fails on the RTL before the
mend ("dequantizer output out of step with cycle 4"); release 1.0's shift
simulation through the 16 chains passed on trial 3's final netlist with
the capture ordered ``clk``, then ``ring_clk``. CI (``.ci/run`` on clean
clones with an empty HOME) passed on ``c897895`` and on ``6a39ad0``.

Final DEFs (SHA-256): release 1.0 ``4daedae2df34...``, release 2.0
``7315bc352e21...``, release 1.2 ``976d18192628...``. Pictures:
``runs/r31-release10.png``, ``runs/r31-release20.png`` and
``runs/r31-release12-spares.png``, drawn from these DEFs.

Not run
-------

``signoff run --release`` on releases 1.0 and 2.0 (release 1.2's followed
in r32-release12, PASS). The Integration
document's figures were not measured again on these layouts.

