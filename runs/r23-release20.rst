r23-release20
=============

The first release run of release 2.0: a clean ``make signoff THREADS=10
SIGNOFF_JOBS=5 SIGNOFF_ARGS=--record RUN_NAME=r23-release20`` in a fresh
clone of commit ``5c355c3`` (``build`` a link to an empty folder), started
at 09:10 UTC. The machine restarted at about 12:35 UTC while three of the
six sign-off runs were still going; the restart ended the run and emptied
the build folder, its logs and reports with it. The run is not complete
and signs nothing off; r25-release20 is the whole run.

What it gave before the restart
-------------------------------

Verdicts that sign-off had written by then:

::

   SIGNOFF PASS vpu
   SIGNOFF OPEN vpu-eco1 (not signed off): open: equiv
   SIGNOFF PASS vpu-900

``--record`` wrote the rows of ``vpu-900`` into ``runs/signoff.csv``
(commit ``3de7e93``): setup slack +21.1 ps, hold slack +11.4 ps, power
45.69 mW, wire length 375,295 um, the same figures as r22-grade-signoff.
Sign-off's IR of ``vpu-900`` was 1.71% on VDD and 2.22% on VSS.

Release 1.0's synthesis and final DEF and release 1.1's final DEF were
compared with ``cmp`` against the r20-own-shift-power build, which was
kept on the machine, and were equal byte for byte; release 2.0's final DEF
was equal to r22-grade-signoff's.

What it did not give
--------------------

``vpu-shift``, ``vpu-eco1-shift`` and ``vpu-900-shift`` had not ended, and
no own check or view check of any release had run. Both kept builds that
the comparisons read went with the restart.

Beside it, r24-release20 ran ``signoff run -j 5 --release
signoff/vpu_900.toml`` in a clean checkout of ``3de7e93`` from 11:15 UTC,
on a copy of this run's ``build/vpu900``. It had not ended at the restart,
and its log went with the build folder; it has no verdict and no record of
its own.
