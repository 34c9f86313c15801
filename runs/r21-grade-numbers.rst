r21-grade-numbers
=================

The first runs of release 2.0, the 900 MHz speed grade: the numbers before
any layout, and the candidate netlist judged at placement and global route.
All ran in ``/work/main`` at 10 threads (the numbers at 2 and 4), on the
files that commits ``6da015d`` and ``f5e8375`` then committed; the
attempts below are the steps by which those files were reached, each
stopped where it failed, and each named by what it changed. Release 1.0's
database was r20-own-shift-power's, byte for byte.

Numbers (``make vpu900-numbers``)
---------------------------------

Release 1.0's routed database (``6_final.odb``) timed with its own SPEF at
the grade's constraints, one mode and corner a session, then swapped to SLVT
on a copy by the grade's swap step (target +5 ps, budget 24.5%) and timed
again. Leakage is the typical corner's, which sign-off's power check uses.

::

   release_1_0  func    slow  setup -119.9  TNS -66974.6  hold  38.8  setup violations 1199
   release_1_0  capture slow  setup -119.9  TNS -66928.0  hold  38.8  setup violations 1198
   release_1_0  shift   slow  setup   29.6                hold  38.8
   release_1_0  func    fast  setup  233.5                hold  14.3
   release_1_0  shift   fast  setup  432.0                hold  14.3
   swapped      func    slow  setup    5.7                hold  18.2
   swapped      capture slow  setup    5.7                hold  18.2
   swapped      shift   slow  setup  146.2                hold  18.2
   swapped      func    fast  setup  227.3                hold   6.2
   swapped      shift   fast  setup  432.0                hold   6.2
   leakage at TT: release 1.0 1.3086 mW, swapped 1.3830 mW

   vt swap at numbers
     before: cells 59820: RVT 42721, LVT 17099, SLVT 0 (0.00%); setup WNS -120.4 ps, TNS -69425.5 ps
     round 1: 1451 paths below 5 ps, 6669 cells swapped; setup WNS -69.9 ps, TNS -5706.2 ps
     round 2: 332 paths below 5 ps, 1688 cells swapped; setup WNS -44.8 ps, TNS -790.7 ps
     round 3: 86 paths below 5 ps, 490 cells swapped; setup WNS -35.5 ps, TNS -119.0 ps
     round 4: 16 paths below 5 ps, 113 cells swapped; setup WNS -27.9 ps, TNS -28.0 ps
     round 5: 5 paths below 5 ps, 16 cells swapped; setup WNS -18.8 ps, TNS -18.8 ps
     round 6: 1 paths below 5 ps, 11 cells swapped; setup WNS 1.5 ps, TNS 0.0 ps
     round 7: 1 paths below 5 ps, 12 cells swapped; setup WNS 5.7 ps, TNS 0.0 ps
     after: cells 59820: RVT 39566, LVT 11255, SLVT 8999 (15.04%); setup WNS 5.7 ps, TNS 0.0 ps

The worst paths of release 1.0's layout at 1.111 ns (func, SS)::

   -119.9  g_lane[6].u_lane.s4_work[14] -> g_lane[6].u_lane.s5_significand[9]
   -119.5  u_bank_xbar.g_flight[2].x_data[0] -> u_dequant.s1_x[47]
   -117.5  u_bank_xbar.zero_point[1] -> u_dequant.s1_x[79]
   -116.6  g_lane[2].u_lane.s4_work[16] -> g_lane[2].u_lane.s5_significand[14]
   -116.0  u_dequant.x[93] -> g_lane[4].u_lane.s1_wide[21]
   -115.9  g_lane[7].u_lane.y[13] -> g_lane[7].u_requant.s1_product[18]

The path classes with their worst slack and the SLVT cells that each took
are in the Speed grade document (Plan from numbers). The early IR estimate
of the grade's floorplan at 900 MHz (``make vpu900-ir-estimate``, SRAMs at
9/8 of their figures, cells at 9/8 of the 800 MHz density plus 0.074 mW of
SLVT leakage): VDD 1.972% and VSS 1.813% at 1.0 times, 2.465% and 2.266% at
1.25 times (limits 2.4% and 3%); release 1.0's estimate on the same grid
1.753% and 1.612%, 2.191% and 2.014%.

Decision: release 1.0's synthesis is the only candidate netlist. Its own
routed layout meets the period with 15% SLVT and no area, so a synthesis
at 1.111 ns, which would size up and grow against a budget of 93 um2, was
not run.

Attempts at placement and global route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - first grade flow, every stage at the grade's constraints
     - The floorplan stage's own timing repair, which found nothing in
       release 1.0, sized 7,228 cells up, added 307 buffers and swapped
       12,240 cells' Vt, 928 of them to SLVT although SLVT was on the
       flow's dont-use list. Placed cells 7,519 um2 against release 1.0's
       7,458. Stopped. Fix: the floorplan stage draws release 1.0's
       floorplan with release 1.0's constraints, so its repair changes
       nothing, and the flow's repairs make no Vt swap.
   * - 2
     - floorplan at release 1.0's constraints; tree stage with the SLVT
       swap, then the flow's repair of setup and hold without Vt swaps
     - Placed: setup -28.4 ps at SS with ideal clocks, +20.2 ps after 1,091
       SLVT. Tree stage: -47.7 ps, +10.1 ps after 1,483 more; the flow's
       repair then sized 5,516 cells up, added 1,868 buffers and 1,730 hold
       buffers: movable area 7,935 um2 against release 1.0's 7,659 at the
       same point (+276 um2, three times the budget). Global route: 6 edges
       over capacity. Fix: the tree stage repairs hold alone, global
       routing repairs nothing; setup is the swap's.
   * - 3
     - tree stage repairs hold alone
     - Tree stage: 1,749 hold buffers, utilization 47.0% (release 1.0
       46.6% after its repair). Global route: 6 edges over capacity by one
       track, M4 1 and M6 5, at (168 to 174, 79 to 95) um: in the strip
       between S1, O0 and the notch and over O0's east pin edge.
   * - 4
     - 100 rerouting iterations of the global router in place of 30
     - The same 6 edges; not a fix, not kept.
   * - 5
     - the strip over S1 and O0 at 20% density (release 1.0: 30%)
     - Placed -10.2 ps, +20.0 ps after 881 SLVT. 3 edges over, all M6:
       two over O0's east edge at y 76.4 to 76.9 um, one at (140.2, 89.5).
   * - 6
     - and M6 holding back a fifth of its tracks (the platform: a quarter)
     - 2 edges over, M6, over O0's east edge at y 78.7 to 79.2 um. The
       nets there run east-west over S1 and O0 (S1's write data, the bank
       crossbar's pack registers east of O0 and their drivers west of S1,
       scan links between flops on either side).
   * - 7
     - M6 holding back 15%
     - No overflow (M6 at 25% of its capacity overall). Routed on.

Run 7 is the layout of r22-grade-signoff. Its placement: release 1.0's
53,453 synthesized cells, 56,708 placed with the tree's and repair's
buffers (movable area 7,586 um2); setup at SS with ideal clocks -10.2 ps
before the swap and +20.0 ps after it, within 5% of the period, as the
plan asks before routing; the floorplan check's projection 55.04% of the L
after the tree and repair (a projection from release 1.0's growth; the
final figure is r22's).

Not done: a second candidate netlist (above); the attempts' layouts were
not kept, only their logs' figures.
