r14-release
===========

``signoff run signoff/vpu.toml --release`` and ``signoff run
signoff/vpu_shift.toml --release``, side by side at ``-j 7`` each, in a
clean checkout of commit ``7802e1c`` beside the project. The checkout is
the clone of r13-closure brought forward to ``7802e1c``. Between the two
commits only documents, run records, ``runs/signoff.csv`` and the scan view
check changed, so the layout of r13-closure was judged as built, and
nothing was rebuilt. The release bars apply, and no item may be open.

::

   SIGNOFF PASS vpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

Both configurations pass with the release bars, 53 and 49 minutes. The
record check now compares every main figure with ``runs/signoff.csv`` of
r13-closure and passes, and the figures equal those of r13-closure (setup
+26.4 ps, hold +13.6 ps, 40.6 mW and 20.7 mW, drop 1.84% and 0.86% on the
worst rail). Release 1.0 is commit ``7802e1c``; the repository holds no
tag for it, so the README names the release by that commit.

The worst paths, the shift hold of each shift clock and the clocks'
insertion delay are those of r13-closure's record, since the layout is the
same.

CI (``.ci/run``, ``make ci`` with an empty ``HOME``) passed on a clean clone
of the same commit in 27 minutes, side by side with the release runs, and
again on commit ``02afa15``, which adds this record, in 19 minutes.

Not checked
-----------

The project's own checks and the checks of the views were not run again
for the release; they ran in r13-closure on the same layout. drc judged 82
of the die's 408 windows, as in every run.
