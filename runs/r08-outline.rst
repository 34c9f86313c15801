r08-outline
===========

``make gds THREADS=8`` at commit ``95b68db``, then ``make final-timing`` and
``make check-final``. Sign-off did not run on this layout.

Cause and fix
-------------

The outline came from a 16% allowance for the clock trees and timing
repair, and r07 grew only 6.9% from the scanned netlist (7,783 um2 of routed
cells from 7,281 um2), so its L-shaped core was 52% utilized. The floorplan
now takes the measured growth, which gives a die of 237.870 x 160.110 um
(38,085 um2) in place of 242.406 x 163.080 um. S1 stood 40 nm from O0,
under the 72 nm that M4's wide obstructions need, and the router marked the
gap. S1 now keeps that distance.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r07-grid-fix
     - r08-outline
   * - Die bounding box
     - 39,532 um2
     - 38,085 um2
   * - Utilization of the L after the final stage (floorplan check)
     - 51.9%
     - 53.99% (cells 7,778, taps 114, SRAMs 9,129 um2 on 31,528 um2)
   * - Router markers after detailed routing
     - 1 (M4 spacing, S1 to O0)
     - 0
   * - Global route overflow (tracks)
     - 16
     - 15 (20 after the first route)
   * - Setup WNS at SS, func / shift / capture (flow timing)
     - not run
     - +19.0 / +20.6 / +19.0 ps
   * - Hold WNS at FF, func / shift / capture (flow timing)
     - not run
     - +10.2 / +7.0 / +10.2 ps

The flow's timing reads the final database with each corner's SPEF and the
modes' constraints, with uncertainty and without the derates that sign-off
adds, so it is not sign-off's figure.

Where the overflow sits
-----------------------

The global router's congestion reports place the 15 overflowing gcell edges
in three spots, 18 of the 20 first ones on M6:

* over T0, near its east pin side and across its middle, where the read
  data of T0, T1 and P0 crosses the bank to the tile-bank multiplexer of the
  dequantizer, about 45 um west (nets from ``u_t0.u_macro/rd_out`` to cells
  at x 50 to 55 um);
* at S1's north-west corner and in the 9 um strip between the tops of S1
  and O0 and the notch, where the lanes' requantizer registers reach the
  result channel;
* horizontal in both cases, with a capacity of 3 to 5 tracks a gcell over
  the bank.

Over a bank, M6 is the only horizontal signal layer, since M2 and M4 are
obstructed. The grid joins each SRAM M4 supply stripe (one every 0.384 um,
alternating nets) to the M9 straps, and each stack's M6 landing takes about
three of the six M6 tracks over a stripe, so half of M6 over the banks was
lost. The next run (r09-sram-stacks) keeps stacks on every other stripe.

Not checked
-----------

Sign-off did not run, so drc, lvs, ir and sign-off's timing are not known on
this layout. The run started detailed routing with overflow.
