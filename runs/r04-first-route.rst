r04-first-route
===============

The first run of the whole flow past placement: the clock trees, repair in
every mode at SS and FF, global and detailed routing, fill cells, the final
report and the GDS merge (``make gds views`` at commit ``c598cce``, with the
layout of the synthesized netlist of ``21eecb9``), followed by a whole
sign-off run. The router took under two minutes from the placed database to
the merged GDS.

Clock trees
-----------

The first tree left every shift clock 420 ps behind ``clk`` at the
registers, because the generator's registers sat at the leaves of the
``clk`` tree. In shift, ``clk`` reaches only the clock controller's own
registers, so the functional ports, which the shift SDC timed on ``clk``,
came 300 ps early at every shift-clocked port register::

   -302.7  tile_data[21] -> u_tile_ingress.g_port[0].data[21]$_DFF_P_/D  (shift, SS, hold)
   335 endpoints: op_data, tile_data and res_ready into the ingress and egress registers

Hold repair in the shift mode's own session closed them with 2,559 buffers,
which broke setup in func by 371 ps on ``res_ready``. The ports in shift are
now timed on ``shift_clk0`` (constraints, ``31b6a46``), and the shift clocks
reach the quarter multiplexers together with ``clk``: the generator hangs on
the root of the tree and five buffers delay the rest of it. Shift hold
repair then needed 41 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - After the tree (placement parasitics)
     - Routed, sign-off
   * - Setup WNS func / shift / capture, SS
     - +30.8 / +39.8 / +30.8 ps
     - +46.3 / +50.3 / +46.3 ps
   * - Hold WNS, FF (all modes)
     - +9.8 ps
     - +7.7 ps
   * - Global route overflow
     - 7 tracks on 7 edges, none short
     -
   * - Router markers
     -
     - 1 (M4 spacing between ``u_s1`` and ``u_o0``); sign-off's routing check passed
   * - Cell area, placed cells
     -
     - 7,853 um2, 59,634
   * - Power (func, workload)
     -
     - 35.8 mW

Sign-off ended SIGNOFF FAIL with 25 checks passed and these misses::

   fail port_skew/func/SS/clk: 0.11426 ns (at most 0.0625), u_clock_ctrl.u_core_reset_sync.stage4$_DFF_P_/CLK at 0.3003, mean 0.4146
   fail slew/func/TT: 127.44 ps (at most 60), u_tile_ingress.active$_DFFE_PP_/CLK; 17 of 6733 pins over
   fail rule/M7.W.2: 358 of 'Max. horizontal width of M7 : 640nm' at (144.94, 77.09) ...; stock blocks have none
   error drop/VDD: power.sources: ['M9', 14.172, 25.54] lies on no wire of VDD
   error run: runs/signoff.csv has no row for vpu

The port skew came from the five delay buffers, which sat only in front of
the quarter multiplexers and left the reset synchronizer 114 ps ahead of the
mean. The clock slew came from joining each SRAM's clock pin to the nearest
leaf net, whose registers then carried the SRAM's long wire. Both are fixed
in the next run. The M7 width markers are the landings of the SRAM grid's
via arrays from the M4 stripes to M9, and the VDD feed points lie 0.48 um
east of the M9 straps, which are centred half a strap width west of the
plan. Both belong to the grid and are listed as pending. VSS dropped 1.51%.

Not checked
-----------

The drop of VDD was not computed, and DRC ran on 85 of 425 windows. The
SRAM timing and power rest on typical-only views and are estimates.
