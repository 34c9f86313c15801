r18-release11-cause
===================

``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
RUN_NAME=r18-release11-cause`` in a fresh clone beside the project, started
on commit ``346407c``. While its flow ran, the clone was moved forward to
``12565e4``, which changes only ``.ci/run`` and the recipe of
``eco1-own-checks`` (the name of the shift power's run), before that recipe
was first read. The run built release 1.0's flow to GDS, the patched copy
and its synthesis, the ECO with its overflow check, the post-route repair
on it, the final report and GDS, the views of both releases, the project's
equivalence of the patched RTL with its own synthesis, then sign-off of the
four configurations in two streams, release 1.0's own checks beside them,
release 1.1's own checks after its shift run, and the view checks of both.
``vpu-eco1`` and ``vpu-eco1-shift`` ran at release 1.0's patience, no longer
at four times it. ``make eco1-picture`` ran on the clone afterwards.

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1-shift (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 1452 s
           error registers: 82 of 6742 registers' next states are undecided: g_lane[2].u_lane.s1_wide[10], ...

``OPEN`` means that the only failure is on the pending list, whose row now
gives the cause from r17-eco1-cause. make ended with status 0. Every own
check and view check of both releases passed. ``runs/signoff.csv`` was
written again with the same figures as r16-release11, so it is unchanged.

Equiv, before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis of the patched RTL
     - Patience
     - Undecided registers
   * - r16-release11
     - with release 1.0's record of choices
     - 4
     - 82 (lanes 2 to 7, ``s1_wide``)
   * - r18-release11-cause
     - the same, byte for byte
     - 1, as release 1.0's configurations
     - 82 (the same registers)

The project's own equivalence of the patched RTL with that synthesis,
guided by its stages, ended ``EQUIVALENT (exit 0)`` in seconds.

What is new in this run
-----------------------

- The ECO's incremental global route: overflow 0 (horizontal 0, vertical
  0), demand 9,002 of 3,226,709 tracks, and no congestion report written.
- Release 1.1's shift switching is scaled to its own shift run's power,
  20.74 mW of ``vpu-eco1-shift`` in this run: busiest core cycle 9,324
  toggles staggered (27.41 mW scaled, 5.61 mW of net switching) and 26,701
  with one shift clock (78.50 mW and 15.13 mW), 2.86 times.
- Everything else came out as in r16-release11. The ECO's picture is byte
  for byte r16's, and the sign-off figures of all four configurations are
  unchanged: release 1.0's repair stage added 1,084 cells,
  resized 208 and routed 2,533 nets again; the ECO added 161 cells, moved
  none and routed 456 nets again (sign-off's count); setup +26.4 ps at SS,
  hold +11.0 ps at FF for release 1.1 and +13.6 ps for release 1.0;
  40.3 mW and 40.6 mW; IR 1.83% and 1.84% on VSS in the functional
  workload.

Not run: ``signoff run --release`` on ``vpu-eco1`` and ``vpu-eco1-shift``,
because its bars allow no open item and equiv is open. Release 1.0's own
shift switching check still scales to 20.6 mW of r07-grid-fix, not to its
own shift run.
