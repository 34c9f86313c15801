r03-fixed-period
================

This run took the RTL of ``21eecb9``, in which the broadcast is registered
in every lane and synthesis builds for a fixed period of 1150 ps instead of
the 1250 ps clock of the SDC, through the same floorplan, scan and placement
steps as r02-chain-order (``make place timing flowcheck``, 82 s).

Cause
-----

In r01 and r02 synthesis missed the clock by its own layout estimate
(877 ps) and then built for what it could reach, so the FP32 adds of the
reduction tree and the row accumulator became carry chains of full adders.
The estimate had about 1.3 ns of wire between the lanes and the reduction
tree, which the placed layout does not show. Built for a fixed period, the
adders get fast carry networks and the placed layout meets the clock.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02-chain-order
     - r03-fixed-period
   * - synthesized cells
     - 50,750
     - 53,463
   * - flops
     - 6,581
     - 6,733
   * - func setup WNS at SS
     - -577 ps
     - +35 ps
   * - func setup TNS at SS
     - -221.0 ns
     - 0
   * - shift setup WNS at SS
     - -563 ps
     - +50 ps
   * - func hold WNS at FF
     - -2.8 ps
     - -3.8 ps
   * - placed instance area
     - 16,713 um2
     - 16,699 um2
   * - chain lengths
     - 409 to 412
     - 418 to 422

The worst setup paths now run into the lanes' first stage
(``g_lane[2].u_lane.bcast_local[15]`` to ``s1_wide[20]``, +35.2 ps) and
through their rounding stage (``s4_work`` to ``s5_significand``,
+39.5 ps). The worst hold paths end at SRAM pins at FF.

Not checked
-----------

The margin of 35 ps rests on ideal clocks and placement parasitics, before
the clock tree and routing. No clock tree was built and nothing was routed.
