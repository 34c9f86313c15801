r26-release20
=============

``signoff run -j 6 --release signoff/vpu_900.toml`` and ``signoff run -j 6
--release signoff/vpu_900_shift.toml``, side by side in a clean checkout of
commit ``1769bca`` beside the project, from 15:21 to 16:21 UTC (59 and 60
minutes). The checkout's ``build`` held a copy of r25-release20's synthesis,
final DEF, GDS and final netlist of release 2.0 (``build/vpu900``) and
nothing else, so r25-release20's layout was judged as built and nothing was
rebuilt. Between ``3de7e93``, which r25-release20 built, and ``1769bca``
only ``doc/specification.rst``, ``doc/floorplan.rst`` and
``runs/signoff.csv`` (the rows of ``vpu-900-shift``) changed. The release
bars apply: no item may be open, and the record check compares every main
figure with ``runs/signoff.csv``. Beside the two runs, the view checks of
releases 1.0 and 1.1 ran again in r25-release20's clone (3 minutes) and CI
ran on a clean clone of ``817c9cc``.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vpu-900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vpu-900-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both configurations pass with the release bars. The figures equal
r25-release20's: setup +21.1 ps and hold +11.4 ps, 45.69 and 36.87 mW,
static drop VDD / VSS 1.71% / 2.22% in the softmax workload and
1.19% / 1.44% in the shift workload (limit 2.4%). The worst paths, Vt mix,
utilization and clock insertion are those of r25-release20's record, since
the layout is the same.

Release 2.0 is commit ``1769bca``; the repository holds no tag for it, so
the README names the release by that commit.

CI (``.ci/run``, ``make ci`` with an empty ``HOME``) passed on a clean clone
of ``817c9cc`` in 21 minutes (1,279 s), side by side with these runs.

Not checked here: the project's own checks and the view checks of release
2.0, which ran in r25-release20 on the same layout; drc judged 82 of the
die's 408 windows, as in every run.
