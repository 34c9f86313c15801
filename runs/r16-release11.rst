r16-release11
=============

``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
RUN_NAME=r16-release11`` in a fresh clone of commit ``2497199`` beside the
project: release 1.0's flow to GDS, the patched copy and its synthesis, the
release 1.1 ECO, the post-route repair stage on it, its final report and
GDS, the hand-off views of both releases, then sign-off of the four
configurations in two streams side by side (``vpu`` and ``vpu-shift``;
``vpu-eco1`` and ``vpu-eco1-shift``, at ``-j 6`` each), the project's own
checks of both releases beside them and the view checks of both after them.
``make eco1-paths``, ``make eco1-picture`` and ``make picture`` ran on the
clone's databases afterwards.

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vpu-eco1 (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL vpu-eco1-shift (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
   ERROR equiv        5 of 6 items passed
           error registers: 82 of 6742 registers' next states are undecided: g_lane[2].u_lane.s1_wide[10],
           g_lane[2].u_lane.s1_wide[11], ... and 77 more

``record`` is not applicable because the run wrote its figures with
``--record``; ``runs/signoff.csv`` now holds the rows of all four
configurations. Every own check and every view check of both releases
passed, and make ended with status 1 because of the two equiv errors.

Release 1.0 rebuilt
-------------------

Release 1.0's database came out as in r13-closure: its post-route repair
stage added 1,084 cells, resized 208 and routed 2,533 nets again, with no
router marker, and sign-off's figures are r13-closure's (setup +26.4 ps at
SS, hold +13.6 ps at FF, 40.6 mW, 1.84% on VSS, 59,820 placed cells).

The ECO
-------

The ECO script added 161 cells to release 1.0's final database: the nine
flip-flops and the 152 gates of the new logic. It routed 437 nets again and
left no router marker. Each new flop joined the shortest chain of its
quarter after that chain's nearest flop:

::

   g_lane[0].u_requant.clipped$_DFF_P_: chain 1 position 66, after u_result_egress.g_entry[2].data[120]$_DFF_P_ (74.7 um)
   g_lane[3].u_requant.clipped$_DFF_P_: chain 14 position 22, after g_lane[3].u_requant.q[3]$_DFF_P_ (3.6 um)
   u_config.status_saturated$_DFFE_PP_: chain 12 position 367, after u_bank_xbar.g_flight[7].x_data[8]$_DFF_P_ (91.3 um)
   chain lengths 419 to 422

The repair stage that follows found nothing to fix by the flow's timing
(hold at FF 14.3 ps in every mode against its 10 ps margin, setup at SS
19.1 ps as before), so it added, resized and rerouted nothing.

.. image:: r16-eco1-cells.png

Most of the new cells lie left of S1 among the requantizers, a few by the
register block north of the centre and by O0's north-west corner, where the
clip flags and the read multiplexer's register inputs are.

Sign-off's frozen table held every kept item:

::

   frozen ports 0 changes, placement 0 changes, clock_tree 0 changes (9 excepted),
          pins 0 changes, pin_order 0 changes, outline 0 changes, layer/M8 0 changes, layer/M9 0 changes
   goals cells_moved 0 (at most 0), cells_added 161 (at most 1000), nets_rerouted 456 (at most 2000)

The fill cells count as neither added nor removed: the rows are filled again
by position, and the gaps that the new cells split keep fill cells of the
same names. cells_resized and cells_removed are 0.

The new paths
-------------

``make eco1-paths``, one mode and corner a session, setup at SS and hold at
FF on the final database with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Path (ps)
     - func SS / FF
     - shift SS / FF
     - capture SS / FF
   * - into the clip flags
     - +625.8 / +63.2
     - +4393.6 / +63.2
     - +625.8 / +63.2
   * - clip flags to the saturation flag
     - +522.4 / +157.4
     - +508.3 / +191.5
     - +523.5 / +156.7
   * - into the saturation flag, any start
     - +781.8 / +15.8
     - +508.3 / +128.5
     - +782.8 / +58.5
   * - read data bits 2, 8 and 9
     - +616.8 / +36.1
     - +645.7 / +36.1
     - +616.8 / +36.1
   * - new scan links
     - +908.7 / +19.4
     - +4732.5 / +44.4
     - +908.7 / +19.4

The path from the requantizers across the die to the register block keeps
more than half a cycle at SS, so no register was needed. Its worst hold
start is the core reset's last synchronizer stage: sign-off reads it at
+11.0 ps at FF in func (``u_clock_ctrl.u_core_reset_sync.stage4$_DFF_P_/QN``
to ``u_config.status_saturated$_DFFE_PP_/D``), 4.8 ps below the flow's
figure, and it is release 1.1's worst hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless marked)
     - release 1.0 (``vpu``, ``vpu-shift``)
     - release 1.1 (``vpu-eco1``, ``vpu-eco1-shift``)
   * - Setup WNS at SS, func / shift / capture
     - +26.4 / +41.7 / +26.4 ps
     - +26.4 / +41.8 / +26.4 ps
   * - Hold WNS at FF, func / shift / capture
     - +13.6 / +13.6 / +13.6 ps
     - +11.0 / +13.6 / +13.6 ps
   * - Static IR drop, func (VDD / VSS)
     - 1.53% / 1.84%
     - 1.53% / 1.83%
   * - Static IR drop, shift (VDD / VSS)
     - 0.86% / 0.78%
     - 0.86% / 0.78%
   * - Power, func / shift window
     - 40.6 / 20.7 mW
     - 40.3 / 20.7 mW
   * - Placed cells, cell area
     - 59,820, 7,846.7 um2
     - 59,981, 7,865.4 um2
   * - Utilization of the L core (own check)
     - 54.20%
     - 54.26%
   * - Scan chains (own check)
     - 417 to 422 flops
     - 419 to 422 flops
   * - Clock gating (own check)
     - 89.2% of 6,733 flops
     - 89.2% of 6,742 flops
   * - Shift switching, busiest cycle (own check)
     - not repeated here (r13-closure: 9,248 / 26,119)
     - 9,324 staggered / 26,701 on one shift clock (2.86 times)
   * - Coverage, mutants
     - 98.0% / 98.2%; 30 of 30, 19 of 20
     - 98.05% / 98.26%; 30 of 30, 19 of 20
   * - equiv
     - pass
     - 82 of 6,742 registers undecided (open)

What failed or was not checked
------------------------------

- equiv of both release 1.1 configurations, as above (``signoff/pending``
  gives the three attempts). The rtl check of the same configurations
  passes: the ECO's netlist against the patched RTL, with 705 of 21,288
  compare points resting on 20,000 random cycles, as for release 1.0.
- The project's equivalence of the ECO's final netlist with the patched
  RTL (``make eco1-equivalence``) ran in the working tree on the same ECO
  before this run and ended undecided (``signoff/pending``); it was not
  repeated on the clone.
- ``signoff run --release`` was not run on release 1.1, whose bars allow
  no open item.
- The global router's overflow after the ECO's incremental route is not
  reported by the script. The shift switching check scales to release
  1.0's shift power of r07-grid-fix.
- ``make paths clock-report`` were not run on release 1.1; the ECO's own
  paths are in the table above.
