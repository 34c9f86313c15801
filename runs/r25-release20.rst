r25-release20
=============

The release run of release 2.0: a clean ``make signoff THREADS=10
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record RUN_NAME=r25-release20`` in a fresh
clone of commit ``3de7e93`` beside the project (``build`` a link to an empty
folder), from 12:39 to 15:39 UTC. It built release 1.0's database, release
1.1's ECO and release 2.0's layout and views, then signed off the six
configurations in three streams side by side, each release's own checks
after its shift run, and the view checks of all three. It repeats
r23-release20, which a machine restart ended (see that record); between
``5c355c3`` and ``3de7e93`` only documents, run records,
``tools/README.rst`` and ``runs/signoff.csv`` changed.

.. image:: r22-grade-layout.png

The picture is r22-grade-signoff's: the same drawing script run on this
run's ``build/vpu900/final.def`` wrote a PNG equal to it byte for byte.

Verdicts
--------

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1-shift (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-900-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
       (vpu-eco1*) error registers: 82 of 6742 registers' next states are undecided: g_lane[2].u_lane.s1_wide[10], ...

``--record`` added the rows of ``vpu-900-shift`` to ``runs/signoff.csv``
(commit ``1769bca``) and left every other row as it was, since the figures
of the other five configurations equal the recorded ones.

``make`` ended with status 2, and not on sign-off: the view checks of
releases 1.0 and 1.1 stopped in the top-level harness, which reads
``constraints/reset.sdc`` without ``crossing.sdc`` and so met the crossing
bound unset (``can't read "crossing_bound_ps": no such variable``). The
bound became a variable in this job (commit ``ff61fd4``), and the harness
had since run only on the grade, whose mode files set it; ``make ci`` runs
no view check. Commit ``817c9cc`` gives the harness ``crossing.sdc``'s
default when the mode file sets none, and stops with an error when neither
has one (seen once on a copy of the constraints without the default). With
it, ``make view-checks`` and ``make eco1-view-checks`` ran again in the same
clone on this run's databases (15:47 to 15:50 UTC), and both passed: LEF
pins, scan view, and the top harness in every mode and corner. Their
harness runs are the only part of this record that ran after the fix, not
inside the clean ``make signoff``; the grade's view checks ran inside it and
passed.

Rebuilt byte for byte
---------------------

The build folders of r20-own-shift-power and r22-grade-signoff went with the
machine restart, so release 1.0's side was checked against a rebuild of
r20-own-shift-power's commit ``d4913a1`` made beside this run (``make``
of release 1.0's final DEF and of release 1.1's ECO, 10 threads, in a clone
of its own), and release 2.0's side by its figures and picture::

   build/vpu/synth/synth.v     equal to d4913a1's    sha256 7685c18a...5116e2
   build/vpu/final.def         equal to d4913a1's    sha256 7e232a84...e1bf8
   build/eco1/synth/synth.v    equal to d4913a1's
   build/eco1/final.def        equal to d4913a1's    sha256 53c7d699...e7a8
   build/vpu900/final.def      every sign-off figure and the picture equal to r22-grade-signoff's
                                                     sha256 575f72b4...89b2

Release 2.0
-----------

Worst slack of each mode and corner (sign-off's ``slack`` check,
``vpu-900``)::

   func    setup SS  +21.1  u_bank_xbar.g_flight[4].x_data[1] -> u_dequant.s1_x[83]
   func    setup TT +196.8  op_valid -> u_op_ingress.ready_q
   func    setup FF +247.0  op_valid -> u_op_ingress.ready_q
   func    hold  SS  +28.5  g_lane[6].u_lane.s3_exponent[2] -> s3_exponent[5]/SI
   func    hold  TT  +17.7  the same
   func    hold  FF  +11.4  u_dequant.b[51] -> u_dequant.b[52]/SI
   shift   setup SS +170.1  u_reduce_tree.sum[27] -> u_row_accum.u_accumulate.stage_total[26]
   shift   setup TT +409.6  res_ready -> u_result_egress.g_out[3].data[6]
   shift   setup FF +474.0  the same
   shift   hold  SS / TT / FF  +28.5 / +17.7 / +11.4, as func
   capture setup SS  +21.1  as func
   capture setup TT +201.8  op_data[36] -> u_op_ingress.in_data[36]
   capture setup FF +250.2  the same
   capture hold  SS / TT / FF  +28.5 / +17.7 / +11.4, as func

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vpu-900``
     - ``vpu-900-shift``
   * - power, of it SRAMs, leakage
     - 45.69 mW, 31.13 mW, 1.345 mW
     - 36.87 mW, 27.52 mW, 1.340 mW
   * - static drop VDD / VSS (limit 2.4%)
     - 1.71% / 2.22%
     - 1.19% / 1.44%
   * - port skew, clock slew
     - 109.6 ps (limit 250), 36.8 ps
     - the same
   * - cells placed; cell area; wire
     - 60,330; 7,919.8 um2; 375,295 um
     - the same

Against r22-grade-signoff, only the shift configuration's power and drop
moved, by the SRAM basis of commit ``7e03885`` (22.65 mW and 0.70% / 0.84%
before; 36.87 mW and 1.19% / 1.44% after).

Own checks of release 2.0 (``build/signoff/vpu-900_own_checks.log``, after
``vpu-900-shift``), all passed::

   PASS latency (20 cycles tile read and softmax scratch to row sum), loops (1 and 2 stages)
   PASS check_shares   SLVT 0.00 / 1.55 / 4.90% (synthesis, placed, final); clock gating 89.23%
   PASS utilization: 54.44% after the final stage, target 54% +-0.5%; cells 7920, taps 114,
        macros 9129 um2 on the 31528 um2 L core
   PASS floorplan: 0 misses; chain lengths 417 to 422 flops, 1.2% apart
   PASS floorplan equals the reference (die, 1373 rows, notch, 385 pins, 10 macros of release 1.0's final DEF)
   PASS reset (RTL four-state and three random starts; synthesized, placed and final netlists; 180 samples, 0 unknown)
   PASS shift_sim (16 chains on the final netlist with its chain definition, 0 misses)
   PASS shift_current (staggered peak 9244 toggles, one shift clock 26206, 2.83 times;
        scaled to this run's 36.87 mW: 48.67 and 137.98 mW)
   every sink has a rising clock in every mode and corner
   clk func slow  91.7 / 423.4 / 452.2 ps, fast 43.7 / 237.8 / 258.8 ps (min / mean / max)

View checks of release 2.0 (``make GRADE=900 view-checks`` inside
``grade-signoff``)::

   PASS lef pins: 385 pins equal in name, direction, layer, shape and side
   PASS scan view: every chain of the definition is the netlist's, in order, inversion and shift clock
   PASS top harness: every port slack under the top within the tolerance of the block's

Vt mix: that of r22-grade-signoff (RVT 35,461, LVT 21,914, SLVT 2,955 of
60,330 final cells), since the share check's figures are its figures.

Releases 1.0 and 1.1
--------------------

Their figures are r20-own-shift-power's: ``vpu`` and ``vpu-shift`` SIGNOFF
PASS (setup +26.4 ps, hold +13.6 ps, 40.59 and 20.72 mW, drop 1.84% and
0.86% on the worst rail); ``vpu-eco1`` and ``vpu-eco1-shift`` SIGNOFF OPEN
on equiv alone, the same 82 registers of the lane products, on the pending
list. Their own checks passed (shift switching 9,248 and 26,119 toggles for
release 1.0, 2.82 times; 9,324 and 26,701 for release 1.1, 2.86 times); their
view checks passed after the fix above.

Not checked here: the release bars (r26-release20); the grade's ``numbers``
and ``ir-estimate`` steps, which are r21-grade-numbers'. drc judged 82 of
the die's 408 windows, as in every run.
