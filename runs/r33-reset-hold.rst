r33-reset-hold
==============

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record
RUN_NAME=r33-reset-hold`` of commit ``3086bc3``, in the working tree, from
22:28 to 01:27 UTC (exit 0). It laid out releases 1.0, 2.0 and 1.2 with the reset
synchronizers that hold their resets from the end of test mode until the
pins' resets (``c369ada``, ``09a55b7``), the quarter multiplexers on one
clk net with the core reset synchronizer delayed to the quarters
(``3086bc3``) and the post-route ECO's hold margin of 5 ps and setup floor
of 25 ps (``8794321``), and signed off their six configurations, with the
own checks and the view checks of each release. Release 1.0's layout was
built before the run from the same commit's files at ``THREADS=8``, and
releases 2.0 and 1.2 by ``make grade-layout THREADS=8`` of the same commit;
the run found every stamp current and rebuilt nothing. CI passed on a clean
clone of ``3086bc3`` beside it (``.ci/run`` with an empty HOME, exit 0).

Why
---

r31-mends failed sign-off of releases 1.0 and 2.0 on gatesim: the bench's
``test=shift`` on the final netlist took two result words in the two core
cycles between the end of test mode and the core reset, from the state that
the scan chains left in the result egress. Release 2.0 also failed the port
skew of ``clk`` (88.4 ps at SS against 55.6) and its utilization budget
(54.71%).

The mend of the reset
~~~~~~~~~~~~~~~~~~~~~

Each ``vpu_reset_sync`` has a fifth plain register, ``after_test``, set by
``test_mode`` at once and cleared by the third stage, that is by any reset
at the pin; the last stage takes the OR of the third stage and
``after_test``. In test mode the last stage is set on the first clock edge,
under the bypass, so ``rst`` and ``ring_rst`` rise as ``test_mode`` falls
and hold the core, the ring node and the port gates until the pins' resets
(Clocking document, Resets). A first form (``c369ada``) ORed
``after_test`` into the output; it was replaced (``09a55b7``) before its
sign-off, because ``ring_rst`` crosses into ``vpu_config``'s synchronizer,
and sign-off's synchroniser scheme takes one foreign signal into each first
stage. That reason comes from sign-off's description of the scheme, not
from a run of the first form.

Tests that fail on the synchronizer before the mend: ``tb_clock``
``reset_timing`` (3 misses: resets low when test mode ends, released
without a pin reset, ``ring_rst`` released by the core pin) and
``tests/shift_mode``, which now checks both resets high and the ports
quiet from the end of test mode to the release of ``rst_n`` (14 misses on
the old RTL). Both pass on each form of the mend.

The port skew of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r31-mends' signed-off reports of ``vpu-900`` give every register's clock
arrival at SS: quarter 1's 1,677 registers at 0.332 to 0.361 ns, quarters
0, 2 and 3 at 0.427 to 0.467 ns, the core reset synchronizer at 0.334 ns.
Its final netlist shows why: the tree builder fed quarter multiplexer 1 and
the synchronizer's branch from another leaf net than multiplexers 0, 2 and
3, and the flow's delay that aligns ``clk`` with the shift clocks at the
multiplexers went only in front of quarter 0's net. The cell area over the
budget came from the hold repair of the paths between the quarters.

Trial runs, in order
--------------------

Each built one release to GDS at ``THREADS=8`` and was judged after the
tree stage, global routing and the post-route ECO (flow's timing, slacks in
ps at SS for setup and FF for hold).

1. First form of the mend, and each net that feeds a multiplexer delayed
   on its own (``e3575dd``). Release 2.0: the four multiplexers on one net;
   setup +6.5, hold +11.7 after the ECO, the L at 54.37%; the clock report
   put the synchronizer at 388 ps against a mean of 424 ps. ``signoff run
   --only gatesim`` of ``vpu-900`` on it: 20 of 20 items passed, 411 s.
   Release 1.0: setup +31.3, hold +10.9, nothing for the ECO, the L at
   53.96%.
2. The second form of the mend (``09a55b7``). Release 1.0: the tree
   builder put multiplexer 3 on the clk port's net, beside the buffers that
   lead to the generator's net; its delays delayed the shift clocks too, its
   lag stayed at 146.1 ps through twelve buffers, and the whole tree gained
   about 300 ps: setup -129.4 before the tree stage's repair, and the ECO's
   hold repair took setup in func from 25.6 to 6.9, which its guard
   refused. With the guard's floor at 5 ps the L came to 55.75%.
3. The pins on the way to the generator's net left out of the delays
   (``ad147ed``). Release 1.0: both nets aligned in five delays (lags -9.0
   to +7.5), setup +32.9 in func and +38.5 in shift, hold +3.4 at FF after
   routing. The ECO at a 10 ps margin took shift to 33.2, under the floor of
   50; with a floor of 25 it added 1,420 cells and the L came to 54.63%;
   with a 5 ps margin, 831 cells, hold +12.0, the L at 54.49%. Release 2.0
   then filled the L to 54.91% (1,324 ECO cells), and release 1.2, with the
   multiplexers on three nets, had quarter 1's registers 110 ps after
   quarters 0 and 2 once routed (setup -3.5 in func and -53.6 in shift,
   hold -62.0 at FF before the ECO): delays in front of a net with many
   loads read 51 to 57 ps a step with placement parasitics.
4. All four multiplexers moved onto quarter 0's net and one chain of delays
   for them; the core reset synchronizer delayed by buffers on its own
   clock pins to within 20 ps of the median of 192 registers behind the
   multiplexers (``3086bc3``). The layouts of this record:

   ========  =====  ====  ==============  ======  =====  =====  ======
   release   moved  lags  synchronizer    setup   hold   ECO    L
   ========  =====  ====  ==============  ======  =====  =====  ======
   1.0       1      5     158.0 to 5.3    +20.1   +11.7  338    54.17%
   2.0       2      4     51.8 to 0.7     +9.6    +6.4   1,137  54.49%
   1.2       2      4     36.1 to 10.9    +46.4   +12.3  361    54.27%
   ========  =====  ====  ==============  ======  =====  =====  ======

   moved: multiplexers moved onto quarter 0's net; lags: delays in front of
   the multiplexers; synchronizer: ps before the quarters' median, before
   and after its delays; setup: worst of the three modes after the ECO;
   hold: worst at FF after it; ECO: cells that it added; L: the final
   utilization of the L (budget 54% +- 0.5).

   After routing, release 1.0's quarters' medians are 460 to 490 ps at SS
   and its ``stage4`` 469.5 ps.

Sign-off
--------

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-900-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-12-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable under ``--record``, which wrote the rows of
all six configurations into ``runs/signoff.csv`` (``9b5f940``). The items
that failed in r31-mends (``vpu-900``)::

   PASS  gatesim      20 of 20 items passed
           passes from seed1, seed2, seed3, ones (synth and final, every test)
   PASS  clocks       30 of 30 items passed
           port_skew/func/SS/clk: 0.018659 ns (at most 0.05555), g_lane[4].u_lane.s4_work[2]$_DFF_P_/CLK
           at 0.4033, mean 0.4219; 0 of 357 port registers over

Worst paths from sign-off's slack check (setup at SS, hold at FF)::

   vpu      setup/func/SS   30.8 ps  u_dequant.x[13] -> g_lane[0].u_lane.s1_addend[4]
   vpu      setup/shift/SS  38.9 ps  u_bank_xbar.g_flight[7].x_data[0] -> u_dequant.s1_x[134]
   vpu      hold/func/FF    11.4 ps  u_tile_ingress.g_buffer[1].data[120] -> ...data[113]/SI
   vpu-900  setup/func/SS   19.1 ps  u_dequant.x[88] -> g_lane[4].u_lane.s1_addend[1]
   vpu-900  hold/func/FF     5.5 ps  tile_data[35] -> u_tile_ingress.g_port[1].data[3]
   vpu-12   setup/shift/SS  53.6 ps  u_bank_xbar.g_flight[7].x_data[1] -> u_dequant.s1_x[134]
   vpu-12   hold/func/FF    11.9 ps  g_lane[5].u_requant.y_fmt_d[14] -> g_lane[5].u_requant.s1_y_fmt[6]/SI

==================================  =============  ==============  ==============================
figure                              release 1.0    release 2.0     release 1.2
==================================  =============  ==============  ==============================
setup at SS, func / shift (ps)      +30.8 / +38.9  +19.1 / +165.7  +58.6 / +53.6
hold at FF / SS (ps)                +11.4 / +33.3  +5.5 / +26.7    +11.9 / +32.9
port skew of clk at SS (ps, limit)  24.8 (62.5)    18.7 (55.6)     25.6 (62.5)
static drop softmax, VDD / VSS      1.53 / 1.59%   1.72 / 1.78%    1.53 / 1.57%
static drop shift, VDD / VSS        0.82 / 0.79%   1.20 / 1.41%    0.53 / 0.78%
power softmax / shift window (mW)   40.50 / 20.73  45.90 / 37.00   40.35 / 20.70
cell area (um2)                     7,836.9        7,937.1         7,867.5
placed cells                        59,390         60,001          60,284
the L (own floorplan check)         54.17%         54.49%          54.27% (54.16% without spares)
SLVT share of the final netlist     0%             5.26%           0%
shift switching peak ratio          2.81           2.82            2.88
==================================  =============  ==============  ==============================

Own checks of each release passed: latency 20 cycles and the loops of 1
and 2 stages, shares (clock gating 89.21%, 89.10% for release 1.2 with its
spare flip-flops apart), the final floorplan check (and for releases 2.0
and 1.2 the comparison with release 1.0's final DEF), the reset runs of
the RTL and every netlist with 0 unknown samples, the shift simulation
through the 16 chains (418 to 423 flops) with 0 misses, the shift
switching scaled to each release's own shift power; release 1.2's spare
checks (the farthest cell 19.69 um from a whole cluster) and their fault
runs, which fail as they must. The view checks of all three releases
passed (LEF pins, scan chain definition, top-level harness).

What was not run
----------------

``signoff run --release`` was not run on these layouts. The Integration
document's figures were not measured again. No waveform was looked at; the
reading of r31's gatesim failure rests on the logs and the RTL, and the
mend's effect on it on this run's gatesim items.
