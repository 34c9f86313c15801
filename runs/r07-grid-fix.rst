r07-grid-fix
============

The grid change (commits ``6cd3c65`` and ``1b69c3b``) was taken through the
whole flow from synthesis to GDS (``make gds`` at commit ``2555b53``, about
ten minutes with eight threads), and the routed layout was judged by
sign-off in three runs with ``--only``: the timing and layout checks of the
main configuration, its decks (drc, lvs), and the shift configuration's power
and ir. The function and logic groups were not run again, because the RTL and
the synthesized netlist are those of r06-clean-signoff, which ran them whole.

Cause and fix
-------------

r06 failed on two grid items. The via arrays from the SRAMs' M4 supply
stripes to M9 were eight cuts across under a 0.96 um strap, so their M7
landings were 0.83 um wide against M7's maximum of 0.64 um. They are now at
most six cuts across (0.602 um). The VDD feed points of the floorplan lay
0.48 um east of the VDD straps. The grid step now reads the built M9 straps
back from the database and writes the feed points from them, and the
configuration takes that file's lines.

The shift configuration's power now comes from the shift window of the
testbench's shift run alone (2420 to 4920 ns), which the run marks with two
figures. r06 averaged it over the whole run, functional rows included.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r06-clean-signoff
     - r07-grid-fix
   * - drc, M7.W.2 markers in the 85 windows checked
     - 300
     - 0 (drc passes; 44,613 markers in 19 rules that stock blocks break too)
   * - IR drop, func workload, VDD / VSS
     - not computed / 1.63%
     - 1.48% / 1.48% (10.4 mV / 10.3 mV of 0.7 V)
   * - IR drop, shift workload, VDD / VSS
     - not computed / not run on the shift window
     - 0.60% / 0.77% (4.2 mV / 5.4 mV)
   * - Power, func / shift workload
     - 35.7 mW / 24.1 mW (whole run)
     - 40.5 mW / 20.6 mW (shift window), each with 4.9 mW added on the four 256x128 banks
   * - Setup WNS func / shift / capture, SS
     - +42.9 / +41.2 / +42.9 ps
     - +34.0 / +58.0 / +34.0 ps
   * - Hold WNS func / shift / capture, FF
     - +6.7 / +10.0 / +6.7 ps
     - +7.7 / +10.8 / +7.7 ps (SS: +28.8 / +31.3 / +28.8 ps)
   * - lvs, routing, grid, macros, placement, clocks, electrical, sdc,
       constrained, exceptions, corners, parasitics
     - pass
     - pass

::

   PASS  slack        57 of 57 items passed, 726 s
   PASS  clocks       30 of 30 items passed, 1947 s
   PASS  sdc          33 of 33 items passed, 1948 s
   figures: setup_slack_ns=0.033997 hold_slack_ns=0.007687 power_mw=40.485
   PASS  lvs          7 of 7 items passed, 157 s
   FAIL  drc          3 of 4 items passed, 1090 s
           fail pending/rule/M7.W.2: nothing fails under the pending row vpu:drc:rule/M7.W.2: remove the row
   FAIL  ir           2 of 3 items passed, 1077 s
           fail pending/drop/VDD: nothing fails under the pending row vpu:ir:drop/VDD: remove the row
   PASS  ir           2 of 2 items passed, 674 s   (vpu-shift)
           drop/VDD 0.59686 % (at most 2.4), 4.18 mV; drop/VSS 0.77071 % (at most 2.4), 5.39 mV

The two failures are the pending rows of r06, which sign-off asks to remove
now that nothing fails under them; they were removed.

Not checked
-----------

No whole run of both configurations was made on this layout, so the verdict
of a complete sign-off on it is not known. The function and logic groups
(bench, gate simulation, coverage, mutants, equivalence, RTL match,
structure, crossings), the goals and the record were not run on it. DRC ran
on 85 of 425 windows. SRAM timing and power rest on typical-only views and
are estimates. The router's one M4 spacing marker between S1 and O0 is still
there and is not counted by sign-off's routing check.
