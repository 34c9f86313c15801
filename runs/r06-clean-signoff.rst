r06-clean-signoff
=================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit ``adc741a``: synthesis, floorplan, scan, placement, clock trees,
routing, the final report, the GDS merge and the hand-off views, then the
whole sign-off in the main configuration and in the shift workload's. The
flow took about ten minutes to the GDS, and the main configuration's
sign-off 49 minutes. The clone lies outside the project's parent folder, so
its ``lock`` check had nothing to compare (N/A). The layout equals that of
r05 in every sign-off figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
     - capture
   * - Setup WNS at SS
     - +42.9 ps
     - +41.2 ps
     - +42.9 ps
   * - Hold WNS at FF
     - +6.7 ps
     - +10.0 ps
     - +6.7 ps
   * - Hold WNS at SS
     - +29.9 ps
     - +29.9 ps
     - +29.9 ps

TNS is zero in every mode and corner. The global route ended with 22 tracks
over on 22 gcell edges, all with free tracks beside them, and the router
left one M4 spacing marker between ``u_s1`` and ``u_o0``, which sign-off's
own routing check does not count. The block holds 58,687 placed cells and
7,783 um2 of cells (17,027 um2 with the SRAMs, 45.0% of the core's
bounding box). The clock slew at typical is 35.1 ps and the latency 445 ps.
The func workload draws 35.7 mW.

::

   ERROR ir           1 of 2 items passed, 1660 s
           error drop/VDD: power.sources: ['M9', 14.172, 25.54] lies on no wire of VDD
   FAIL  drc          3 of 4 items passed, 2388 s
           fail rule/M7.W.2: 300 of 'Max. horizontal width of M7 : 640nm' at (144.94, 77.09) in vpu, ...
   SIGNOFF FAIL vpu (not signed off): 25 passed; failed: ir, drc

Both misses are those of r04 and stand in the pending list; the clone
predates that list, which turns the verdict into SIGNOFF OPEN (seen with
``--only ir`` on the same layout). The figures went into
``runs/signoff.csv`` with ``--record``.

The shift workload's configuration (``vpu-shift``) then ran whole on the
same layout in 47 minutes and ended alike: 25 checks passed, ``ir`` stopped
at the same VDD feed point, and ``drc`` found the same 300 markers. Its
workload draws 24.1 mW and drops 1.27% on VSS. The project's own checks
passed last (latency, loops, shares, reset runs on the synthesized and the
placed netlist, the shift simulation through all 16 chains and its
four-state run), but that run still simulated the placed netlist, and
``make signoff`` exited 1 on the two FAIL verdicts. Since ``2ec2ac1`` the
target hands the final netlist to the shift simulation, which passed on the
routed netlist of r05: all 16 chains of 418 to 422 flops, and no miss in the
four-state run.

Not checked
-----------

DRC ran on 85 of 425 windows. The VDD drop is not computed while the feed
points miss the straps. SRAM timing and power rest on typical-only views and
are estimates.
