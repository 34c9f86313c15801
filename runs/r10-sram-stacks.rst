r10-sram-stacks
===============

``make gds THREADS=8`` with the SRAM stacks' vias and landing patches both
removed on every other stripe, at commit ``350f592`` with the grid change
of commit ``0e580c6`` and without its placement part. The grid passed the supply connectivity check
on VDD and VSS (``check_power_grid``) at the floorplan. The run stopped
after global routing, at the flow's new guard, which stops the flow when
the global router leaves a congestion report.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08-outline
     - r10-sram-stacks
   * - Global routing resources on M6 / M7 after derating (gcell tracks)
     - 491,834 / 521,036
     - 512,760 / 553,931
   * - Overflow after the first route and extra iterations
     - 20 tracks
     - 1 track
   * - Overflow before detailed routing
     - 15 tracks
     - 1 track
   * - Early IR estimate at 1.0x, VDD / VSS
     - 1.69% / 1.55%
     - 1.75% / 1.61%

The one track left was at (157.89, 88.35) to (158.46, 88.92) um, above the
gap between S1 and O0, where the strip between the banks' tops and the
notch, 8.3 um high, is the only way from the lanes to the result channel:

::

   violation type: Horizontal congestion
           comment: capacity:15 usage:15 congestion:1
           bbox = (157.8900, 88.3500) - (158.4600, 88.9200) on Layer -

The placer fills that strip to its target density of 60%, and the cells'
own wiring then takes the tracks that the through-routes need. The next
run (r11-strip-density) holds the strip to 30% during global placement.

The over-bank spots of r08 (over T0) no longer overflow. The tightest area
is still over T0, at 89% of what detailed routing can fill.

Not checked
-----------

Detailed routing did not run. This stop is the guard's first failure on a
real input.
