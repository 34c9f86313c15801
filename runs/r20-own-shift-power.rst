r20-own-shift-power
===================

``make signoff THREADS=10 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record
RUN_NAME=r20-own-shift-power`` in a fresh clone of commit ``d4913a1``
beside the project, from 04:24 to 06:44 UTC. Against r18-release11-cause it
changes three things: the synthesis script takes black boxes and a run
without SDC (unused by both releases' own syntheses), ``eco1-cause`` has
two more variants (not run by ``make signoff``), and release 1.0's own
checks follow its shift sign-off in the same stream and scale the shift
switching to that run's power, as release 1.1's own checks already did.

::

   SIGNOFF PASS vpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vpu-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vpu-eco1-shift (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 1224 s
           error registers: 82 of 6742 registers' next states are undecided: g_lane[2].u_lane.s1_wide[10], ...

make ended with status 0. Every own check and view check of both releases
passed. Release 1.0's synthesis, release 1.0's final DEF, the patched
synthesis and the ECO's final DEF are byte for byte those of
r18-release11-cause, so the ECO's picture is still ``r16-eco1-cells.png``,
and ``runs/signoff.csv``, written again, is unchanged.

Release 1.0's shift switching
-----------------------------

Release 1.0's own shift current check now reads the power of this run's
``vpu-shift`` report:

::

   power scaled at 2.971 uW a toggle (20.715603367409745 mW, run r20-own-shift-power)
   staggered  total            6972      9248    20.72    27.48         4.24         5.51
   one_clock  total            6236     26119    18.53    77.60         3.83        15.01
   PASS shift_current

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r18-release11-cause)
     - After
   * - Shift power that release 1.0's check scales to
     - 20.6 mW, r07-grid-fix, a fixed default
     - 20.72 mW, this run's ``vpu-shift``
   * - Busiest core cycle, staggered / one shift clock (toggles)
     - 9,248 / 26,119
     - 9,248 / 26,119
   * - Busiest core cycle, scaled (mW)
     - 27.32 / 77.17
     - 27.48 / 77.60, the Integration document's figures

The toggle counts are unchanged, and the scaled figures now equal those
that the Integration document gives for r13-closure. Release 1.1's check
scaled to 20.74 mW of ``vpu-eco1-shift`` as before (9,324 and 26,701
toggles, 27.41 and 78.50 mW). Without a given power the check now fails
instead of taking a default.

Equiv
-----

Sign-off's equiv of release 1.1 again leaves the same 82 registers of lanes
2 to 7 undecided at release 1.0's patience, against the same patched
synthesis. r19-eco1-apart found no synthesis of the change that builds all
eight lanes as release 1.0 did, so no other netlist was offered to it. The
project's own equivalence of the patched RTL with its synthesis ended exit
0 again.

Not run: ``signoff run --release`` on ``vpu-eco1`` and ``vpu-eco1-shift``,
because its bars allow no open item and equiv is open. No new picture was
drawn, since both final DEFs are unchanged.
