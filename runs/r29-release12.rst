r29-release12
=============

The clean ``make signoff`` of release 1.2's commit: ``make signoff
THREADS=10 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record RUN_NAME=r29-release12``
in a fresh clone of ``9b32de6`` (``/work/clone``, its build folder empty),
from 19:59:41 to 23:20:23 UTC, ended with status 0. It built the four
releases' databases (release 1.0, release 1.1's ECO on it, then releases
2.0 and 1.2 side by side), signed off all eight configurations in four
streams, ran each release's own checks after its shift run and the checks
of every release's hand-off views. ``--record`` wrote the rows of
``vpu-12`` and ``vpu-12-shift`` into ``runs/signoff.csv`` (commit
``8093429``); the other six configurations' rows came out unchanged. It is
the first whole ``make signoff`` with the view-check harness fix of
``817c9cc``.

Verdicts
--------

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1-shift (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-900-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-12-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable under ``--record``, which writes the rows that
a later run compares. Release 1.1 stays open on equiv alone, as planned.
Every own check of the four releases passed (the spare fault run's FAIL
lines are those of its bad copy, which it requires), and so did every view
check: LEF pins, the scan chain definition and the top-level harness, for
releases 1.0, 1.1, 2.0 and 1.2.

The other releases
------------------

Release 1.0's synthesis and final DEF and release 1.1's final DEF are byte
for byte those of r25-release20 (SHA-256 ``7685c18a...5116e2``,
``7e232a84...e1bf8`` and ``53c7d699...e7a8``). Release 2.0's figures equal
r25-release20's: setup +21.1 ps, hold +11.4 ps, 45.69 and 36.87 mW, drop
1.71% / 2.22% and 1.19% / 1.44%.

Release 1.2
-----------

Release 1.2's final DEF is byte for byte that of spare 6 with the ECO at
5 ps in r28-respin-layout (``0473c99f...``), and its joined netlist is the
same but for the head line, which names the folder it was joined in.

Worst paths of ``vpu-12`` by mode and corner, from sign-off's slack check
(setup at SS is the only corner with a setup target; all meet)::

   setup/func/SS       44.4 ps  u_bank_xbar.g_flight[1].x_data[0] -> u_dequant.s1_x[30]
   setup/shift/SS      60.7 ps  u_bank_xbar.g_flight[7].x_data[0] -> u_dequant.s1_x[133]
   setup/capture/SS    44.4 ps  u_bank_xbar.g_flight[1].x_data[0] -> u_dequant.s1_x[30]
   hold/func/FF         9.5 ps  u_config.core_error -> u_config.scratch[6]/SI
   hold/shift/FF        9.5 ps  u_config.core_error -> u_config.scratch[6]/SI
   hold/capture/FF      9.5 ps  u_config.core_error -> u_config.scratch[6]/SI
   hold/func/SS        28.3 ps  g_lane[2].u_requant.valid[0] -> g_lane[2].u_requant.s1_zero/SI
   hold/func/TT        18.9 ps  the same path

.. list-table::
   :header-rows: 1

   * - Figure
     - r28, spare 5 (``45e0e2a``)
     - r29 (``9b32de6``)
   * - setup at SS, func / shift
     - +45.6 / +46.6 ps
     - +44.4 / +60.7 ps
   * - hold at FF
     - +8.4 ps
     - +9.5 ps
   * - power, softmax / shift window (TT)
     - 40.5 / 20.71 mW
     - 40.29 / 20.66 mW
   * - static drop, softmax, VDD / VSS
     - 1.53% / 1.58%
     - 1.52% / 1.58%
   * - static drop, shift, VDD / VSS
     - 0.71% / 0.75%
     - 0.63% / 0.75%
   * - the L with spares / without
     - 54.23% / 54.12%
     - 54.30% / 54.18%
   * - cells of the final netlist (without taps and fill)
     - \-
     - 60,247: RVT 45,557, LVT 14,690, SLVT 0
   * - clock gating
     - 89.23%
     - 89.23% (6,016 of 6,742 flops; 19 spare flops not counted)
   * - spares
     - 37 clusters, 19 flops, 352 cells, 35.52 um2
     - the same, none moved, removed or resized since the insertion;
       farthest cell 19.67 um from a whole cluster

Own checks of release 1.2 (``vpu-12_own_checks.log``): latency 20 cycles
from the tile-bank read to the row sum, loops of 1 and 2 register stages;
SLVT 0.00% on the synthesized, placed and final netlists; the floorplan
check with 16 chains of 419 to 422 flops (0.7% apart); the floorplan equal
to release 1.0's; the reset runs of the RTL and the three netlists, from X
and from three random starts each, with no unknown sample; the shift
simulation through the 16 chains on the final netlist (0 misses, 6,726 of
6,726 captured flops predicted); the shift switching, scaled to
``vpu-12-shift``'s own 20.66 mW; the clock report; both spare checks::

   staggered  total   mean 7067  peak  9279 toggles   20.66 / 27.12 mW scaled   4.34 / 5.84 mW net
   one_clock  total   mean 6283  peak 26171 toggles   18.37 / 76.50 mW scaled   3.89 / 15.55 mW net
   FIGURE shift_current_peak_ratio 2.82
   clk at SS  6,656 sinks  min 67.9  mean 411.9  max 438.9 ps;  at FF  32.7 / 235.8 / 258.9 ps
   shift_clk0 at SS  1,689 sinks  mean 450.8 ps, skew 28.3 ps

The layout picture with the spares marked is ``runs/r29-release12-spares.png``.

Not run here: ``signoff run --release`` of ``vpu-12`` and
``vpu-12-shift``, which followed on a clean checkout of ``8093429``
(r30-release12).
