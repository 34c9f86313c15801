r09-sram-stacks
===============

``make gds THREADS=8`` at commit ``a6cd333`` with the grid script changed
to keep the SRAM stacks on every other supply stripe (the change later
committed, completed, as ``0e580c6``). The run failed in the
final report, so there is no GDS.

Cause and fix
-------------

r08-outline left 15 tracks of global-route overflow, 18 of its first 20 on
M6 over T0 and at S1's corner. Each SRAM supply stripe had a stack to M9,
and each stack's M6 landing took about three of the six M6 tracks over its
stripe. The grid script now removes the vias of every other stripe's stacks
after the grid is built.

Global routing then ended with no overflow (9 tracks after the first
route, none after the extra iterations), and detailed routing left no
marker. The final report's supply analysis stopped on VDD:

::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 3402 part(s) with 0 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The removed stacks had left their M5 to M7 landing patches behind, as
shapes joined to nothing. The script now removes those patches with the
vias (r10-sram-stacks), and the grid is checked for connectivity at the
floorplan before a run goes on.

Not checked
-----------

No final database, so no timing, drc, lvs or ir figure.
