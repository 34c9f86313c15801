r30-release12
=============

Release 1.2 with the release bars: ``signoff run -j 7 --release`` of
``signoff/vpu_12.toml`` and ``signoff/vpu_12_shift.toml``, side by side,
in a fresh clone of commit ``8093429`` (``9b32de6`` with release 1.2's rows
in ``runs/signoff.csv``), on r29-release12's layout, nothing rebuilt. Both
ran from 23:22 to 00:04 UTC.

::

   SIGNOFF PASS vpu-12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vpu-12-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s

The record check compared every figure with the rows that r29-release12
wrote, and all 20 items agree in each configuration, so the figures of
r29-release12 stand: setup +44.4 ps at SS, hold +9.5 ps at FF, 40.3 and
20.7 mW, static drop 1.52% and 1.58% (softmax) and 0.63% and 0.75%
(shift). Nothing was left open or not applicable beyond the checks that
have nothing to judge in this design (frozen, antenna, rebuilt, levels,
faults).
