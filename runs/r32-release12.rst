r32-release12
=============

Release 1.2 with the release bars: ``signoff run -j 6 --release`` of
``signoff/vpu_12.toml`` and ``signoff/vpu_12_shift.toml``, side by side,
in a fresh clone of commit ``c09174f`` (``6a39ad0``'s sources and layout
files, with ``vpu-12``'s and ``vpu-12-shift``'s rows of r31-mends in
``runs/signoff.csv``), from 19:36 to 20:29 UTC. The clone's ``build`` held
copies of r31-mends' ``build/vpu12`` synthesis folder, final DEF, GDS and
final netlist, and of ``build/eco1`` (the patched sources), and nothing
else, so r31-mends' layout was judged as built and nothing was rebuilt.
CI passed beside it on a clean clone of ``c09174f``.

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vpu-12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vpu-12-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both configurations pass with the release bars: no item open, and the
record check finds every figure equal to the rows that r31-mends wrote, so
r31-mends' figures of release 1.2 stand (setup +43.9 ps at SS, hold +7.8
ps at FF, 40.34 and 20.67 mW, static drop 1.52% / 1.59% and 0.80% /
0.78%). Releases 1.0 and 2.0 were not run here: their r31 layouts failed
sign-off (r31-mends).
