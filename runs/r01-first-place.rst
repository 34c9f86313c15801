r01-first-place
===============

The first synthesis of the whole top at 8 lanes was taken through the
floorplan, the scan swap, the first placement, the chain stitch, repair and
detailed placement, and timed at SS in the three modes with ideal clocks,
placement parasitics, 5% derates on cells and nets, 10% on the SRAMs and
35 ps of setup uncertainty (``make place timing flowcheck``, commit
``ea88cdf``, 58 s from RTL to the last report).

Size
----

Synthesis gives 50,750 cells, 6,581 of them flops, and 15,486 um2 with the
SRAMs, which is 1.5% above the planned 50,000 cells, so the lane count stays
at 8. The count by unit (``make units``, a second build that keeps the units'
borders and so reads 53,067 cells in all) puts 29,423 cells in the eight
lanes, 7,156 in the reduction tree and 5,244 in the dequantizer. The placed
design holds 58,812 instances and 16,660 um2, of which 9,129 um2 are the
SRAMs. The scan swap turned 6,565 flops into SDFH, and the stitch made 16
chains of 409 to 412 flops (0.73% apart).

Cause
-----

The three worst groups of paths are FP32 adds that each close in one core
cycle: the running partial sum of the row accumulator
(``u_row_accum.odd_next`` to ``u_accumulate.stage_total``), the last level
of the reduction tree (``level_2`` to ``u_add_level_3.stage_total``) and the
lane's exponent stage (``s3_exponent`` to ``s4_work``). Synthesis builds them
as carry chains of full adders and misses the clock by 877 ps by its own
estimate, so it spends no effort on the rest (it aims at what is in reach).

::

   -571.8  u_row_accum.odd_next$_DFFE_PP_ -> u_row_accum.u_accumulate.stage_total[26]$_DFF_P_
   -567.7  u_reduce_tree.level_2[56]$_DFF_P_ -> u_reduce_tree.u_add_level_3.stage_total[26]$_DFF_P_
   -530.8  g_lane[3].u_lane.s3_exponent[5]$_DFF_P_ -> g_lane[3].u_lane.s4_work[21]$_DFF_P_

These paths stay inside one unit each, so they are for the RTL to split
across the cycles that the pipeline plan gives each add. The shift mode
shows the same paths, timed between quarters that are one core cycle apart.

Fixes in the constraints
------------------------

Two constraint faults were found on this layout and fixed before the
figures above.

.. list-table::
   :header-rows: 1

   * - Finding
     - Before
     - After
   * - ring ports in shift timed on ``ring_clk`` while the ring registers shift on their quarter's shift clock
     - shift WNS -1753 ps
     - -557 ps (on the RTL of ``ea88cdf``)
   * - the flow's SDC took the quarter multiplexers' select for a clock gate enable
     - flow hold WNS -459 ps
     - +35 ps

The early sign-off run first failed ``constrained`` (scan ports without
delays outside shift, functional ports without delays in shift, the ring
reset synchronizer unclocked in shift) and then ``sdc`` (ports and a clock
that no limit entry covered). Both pass now, and the run ends SIGNOFF
PARTIAL.

Not checked
-----------

No clock tree was built, so hold, skew and port skew are not known, and the
fast corner was not timed. Nothing was routed, so there is no DRC count.
The SRAM timing rests on typical-only views and is an estimate.
