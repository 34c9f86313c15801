r22-grade-signoff
=================

The first whole sign-off of release 2.0's layout (run 7 of
r21-grade-numbers), in both configurations, with the grade's own checks and
view checks. The layout was built in ``/work/main`` at 10 threads by ``make
GRADE=900 gds`` on the files of commit ``f5e8375``; the views at 4 threads
(``make vpu900-views``). Sign-off ran without ``--record``:
``signoff run -j 8 signoff/vpu_900.toml`` and ``signoff run -j 6
signoff/vpu_900_shift.toml`` side by side (08:24 to 09:28 UTC). The SRAM
top-ups were those of ``f5e8375`` (1.37 mW on each 256x128 bank in
``vpu-900``, 1.66 mW in ``vpu-900-shift``); commit ``7e03885`` then set
them from this run's power report (below).

.. image:: r22-grade-layout.png

Verdicts
--------

::

   SIGNOFF FAIL vpu-900 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL vpu-900-shift (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
       error run: runs/signoff.csv has no row for vpu-900: run once with --record, and commit it

Every check passed but ``record``, which fails for a configuration with no
row in ``runs/signoff.csv`` until a run with ``--record`` writes one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vpu-900``
     - ``vpu-900-shift``
   * - setup at SS, ``func`` / ``capture`` / ``shift``
     - +21.1 / +21.1 / +170.1 ps
     - the same
   * - hold at FF / TT / SS, every mode
     - +11.4 / +17.7 / +28.5 ps
     - the same
   * - period of ``clk``; crossings' bound
     - 1.111 ns; 1.111 ns
     - 1.25 ns in shift; 1.111 ns
   * - port skew, clock slew
     - 109.6 ps (``shift_clk2``, limit 250), 36.8 ps
     - the same
   * - power, of it SRAMs, leakage
     - 45.65 mW, 31.09 mW, 1.345 mW
     - 22.65 mW, 13.30 mW, 1.340 mW
   * - static drop VDD / VSS (limit 2.4%)
     - 1.71% / 2.22%
     - 0.70% / 0.84%
   * - cells placed, synthesized; cell area
     - 60,330; 53,453; 7,919.8 um2
     - the same
   * - die, core box
     - 237.870 x 160.110 um, 36,384.75 um2 (goals pass)
     - the same
   * - coverage lines / branches; mutants all / control
     - 98.02% / 98.23%; 100% / 95%
     - the same
   * - softmax row, fill
     - 237 cycles, 45
     - the same
   * - drc, router markers
     - 0, 0
     - the same

The worst paths (``make vpu900-paths``, the final database, one mode and
corner a session), setup at SS and hold at FF::

   func  setup  10.9  u_dequant.s1_x[124] -> u_dequant.x[139]                   27 levels, 1005 ps of cells, 5 ps of wire
   func  setup  12.3  g_lane[6].u_lane.y_fmt[13] -> u_reduce_tree.g_level_1 ...   25 levels
   func  setup  13.1  g_lane[5].u_lane.s4_work[14] -> g_lane[5].u_lane.s5_s ...   27 levels
   func  hold   11.5  u_dequant.b[51] -> u_dequant.b[52]                        no cell between
   shift setup 161.0  u_reduce_tree.sum[27] -> u_row_accum.u_accumulate ...     shift_clk2
   shift hold   11.5  u_dequant.b[51] -> u_dequant.b[52]                        shift_clk0
   capture as func

The flow's own timing reads setup 10 ps below sign-off (+10.9 against
+21.1 ps); hold agrees (+11.5 against +11.4 ps).

Vt mix and area
---------------

::

   stage     cells    RVT     LVT    SLVT   share
   synth     53,453  35,809  17,644      0   0.00%
   placed    56,708  32,518  23,309    881   1.55%   (swap after placement: -10.2 -> +20.0 ps)
   tree      57,215  32,345  21,915  2,955   5.16%   (swap in the tree stage: -44.0 -> +10.1 ps, 2,074 cells)
   routed    58,949  34,080  21,914  2,955   5.01%   (swap on the routed database: +11.0 ps, no path under +5)
   final     60,330  35,461  21,914  2,955   4.90%   (share check on final.v)

   post-route ECO: 1,381 hold buffers added, 216 cells resized, 3,084 nets routed again, 0 router markers
     func  slow  setup 11.0 -> 10.9  hold  1.5 -> 28.5
     func  fast  setup 247.7 -> 246.1  hold -2.0 -> 11.5

   utilization of the L: 54.44% (cells 7,920 um2, taps 114, SRAMs 9,129 on 31,528 um2), release 1.0 54.20%:
   73 um2 over release 1.0, within the plan's 93

Own checks and views
--------------------

``make vpu900-own-checks`` with the grade's list but ``shift-current``
(about 11 minutes at 2 threads), which ran after the shift run:
latency 20 cycles, loops 1 and 2 stages, SLVT 0.00 / 1.55 / 4.90% on the
synthesized, placed and final netlists, clock gating 89.23% (6,008 of
6,733 flops), the final floorplan check (54.44%, 16 chains of 417 to 422
flops, 1.2% apart), the floorplan comparison with release 1.0's final DEF
(die, 1,373 rows, notch, 385 pins, 10 SRAMs equal), the reset simulations
of the RTL and of the synthesized, placed and final netlists (180 samples,
none unknown), the shift simulation through the 16 chains on the final
netlist with its chain definition (0 misses, both simulators) and the clock
report (every sink has a rising clock in every mode and corner): all pass. Insertion of ``clk`` in ``func`` 91.7 / 423.4 / 452.2 ps
at SS and 43.7 / 237.8 / 258.8 ps at FF (min / mean / max), register skew
346.4 and 207.7 ps; shift clocks 436.9 to 446.0 ps mean at SS. Shift
switching (``shift-current``, scaled to this run's 22.65 mW) is in the
Integration document.

``make vpu900-views vpu900-view-checks``: the LEF's pins against the final
DEF, the scan chain definition against the final netlist, and the timing
views of every mode and corner under a top-level harness: all pass
(capture at TT: the worst difference of a port's slack under the top from
the block's, -10.3 ps, within the harness's tolerance).

SRAM power for IR
-----------------

Sign-off's power report gives each SRAM 2.553 to 2.583 mW at 1.111 ns in the
softmax workload (256x128 banks 2.562 to 2.583), and 0.666 mW in the shift
window, where the SRAMs run on 200 MHz shift clocks. The first figure set
``vpu-900``'s top-up to 1.38 mW; the second showed that the 1.66 mW of
``vpu-900-shift`` rested on a wrong premise (release 1.0's comment, that
Liberty gives 2.28 mW in both workloads), and ``vpu-900-shift`` now tops
every SRAM up to its speed-grade figure (commit ``7e03885``). The drop with
those top-ups is r25-release20's (r23-release20, the first attempt, was
ended by a machine restart).

Not done here: ``--record`` and ``--release`` (r25-release20 and r26-release20).
