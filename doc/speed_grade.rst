Speed grade 900 MHz
===================

Release 2.0 is the 900 MHz speed grade of release 1.0: the same RTL, the same
function and ``ID`` (without release 1.1's saturation flag), laid out anew in
release 1.0's slot of the NPU floorplan for NPUs that run their
matrix-engine clusters at 900 MHz. The sign-off configurations are
``vpu-900`` (softmax workload) and ``vpu-900-shift`` (shift workload), built
in ``build/vpu900`` by ``make GRADE=900`` (or ``make vpu900-TARGET``).
Release 1.0's build, configurations and results are untouched by it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.0
   * - ``clk`` in ``func`` and ``capture``
     - 1.111 ns at SS (0.63 V, 100 C), capture at speed
     - 1.25 ns
   * - ``clk`` in ``shift``, shift clocks
     - 1.25 ns and 5 ns, so that the shift clocks keep the 200 MHz that sets
       the package's test-mode current
     - the same
   * - ``ring_clk``, uncertainty, OCV, port budgets
     - as release 1.0; the port budgets stay in ns, so every port path keeps
       less of the period
     - 10 ns; 35 ps setup and 8 ps hold uncertainty; 5% (SRAMs 10%)
   * - Crossings and asynchronous resets
     - ``set_max_delay`` of 1.111 ns in every mode, shift included
     - 1.25 ns
   * - Hold
     - slack at least 0 at FF and SS in every mode, with the SLVT cells in place
     - the same
   * - SLVT
     - at most 25% of the cells, counted by the share check on the final
       netlist
     - the same (0% used)
   * - Outline
     - release 1.0's die (237.870 x 160.110 um), core (36,384.8 um2 box),
       notch, pins, SRAM places and channels
     - \-
   * - Utilization of the L-shaped core
     - 54% +- 0.5, which leaves about 93 um2 over release 1.0's 54.20% for
       sizing, hold buffers and any growth of the netlist
     - 54.20%
   * - Static IR drop
     - 3% per rail at 1.25 times the power (2.4% at 1.0 times) of the 900 MHz
       softmax workload and of the shift workload, an accessed SRAM at 9/8 of
       its accessed-every-cycle figure (256x64 2.25 mW, 256x128 3.94 mW,
       256x32 1.35 mW: the same energy an access), an idle one at 0.2 mW
     - the same at 800 MHz (2.0, 3.5, 1.2 mW)
   * - Softmax row
     - 237 cycles (45 of fill), 263 ns at 900 MHz
     - 237 cycles, 296 ns

Every other target of release 1.0 holds too: 16 chains, four on each shift
clock, within 5% of each other; clock gating of at least 85% of the flops;
port skew and clock slew; drc, lvs and routing; equiv, rtl, crossings and
gate simulation; coverage and mutants; the 20-cycle path and the one- and
two-cycle loops.

Plan from numbers
-----------------

Before any layout, release 1.0's routed database was timed at the grade's
period with its own extracted parasitics, one mode and corner a session, and
then swapped to SLVT on a copy by the grade's swap step (below) and timed
again (``make vpu900-numbers``; run r21-grade-numbers).

.. list-table::
   :header-rows: 1

   * - Release 1.0's layout at 1.111 ns
     - As routed
     - SLVT swapped
   * - setup, ``func`` and ``capture`` at SS
     - -119.9 ps, 1,199 endpoints, TNS -67.0 ns
     - +5.7 ps
   * - setup, ``shift`` at SS (``clk`` 1.25 ns, crossings 1.111 ns)
     - +29.6 ps
     - +146.2 ps
   * - hold at FF, every mode
     - +14.3 ps
     - +6.2 ps
   * - Vt mix of the 59,820 cells
     - RVT 42,721, LVT 17,099, SLVT 0
     - RVT 39,566, LVT 11,255, SLVT 8,999 (15.0%)
   * - leakage at TT (sign-off's power corner)
     - 1.309 mW (1.289 mW of it the SRAMs')
     - 1.383 mW

The failing paths fall into classes by the unit that launches and the unit
that captures them. Each class's deficit is its worst slack at 1.111 ns, and
its SLVT cells are those that the swap took for its paths:

.. list-table::
   :header-rows: 1

   * - Class (start, end)
     - Paths below +5 ps
     - Worst slack
     - SLVT cells
   * - bank crossbar flight stage, dequantizer (scale stage)
     - 53
     - -120.4 ps
     - 273
   * - lane, lane (normalization and the exponent)
     - 416
     - -119.9 ps
     - 3,935
   * - bank crossbar, dequantizer
     - 22
     - -117.5 ps
     - 150
   * - dequantizer, lane (the stage-1 products)
     - 158
     - -116.0 ps
     - 851
   * - lane, requantizer
     - 29
     - -115.9 ps
     - 203
   * - reduction tree, its second level
     - 42
     - -113.7 ps
     - 377
   * - dequantizer, dequantizer
     - 126
     - -110.2 ps
     - 704
   * - control pipe (lane copies), lane
     - 105
     - -107.7 ps
     - 461
   * - lane, reduction tree first level
     - 88
     - -106.1 ps
     - 511
   * - row accumulator, its combine
     - 22
     - -102.8 ps
     - 195
   * - 17 more classes (reduction tree, row accumulator, control pipe,
       sequencer, tile ingress), -89.0 to -6.4 ps
     - 390
     - \-
     - 1,339

The deficit is logic depth, as in release 1.0 (21 to 26 cells, under 1% of
wire delay), so it is closed by Vt rather than by sizing: an SLVT cell has
the footprint and pins of its RVT and LVT twins and costs no area. The
numbers' swap shows that release 1.0's own routed layout meets 1.111 ns with
15% SLVT, well inside the 25% cap, and no new synthesis is needed: the grade
takes release 1.0's synthesis (53,453 cells) as its only candidate netlist.

Area: the Vt swap takes none. The budget of about 93 um2 over release 1.0
is left to hold buffers (the faster cells shorten the hold paths: +14.3 ps
fell to +6.2 ps at FF, and the flow repairs hold to a 10 ps margin) and to
electrical repair. Setup repair by sizing and buffering is not used (see
below): in the second run of r21-grade-numbers it took 276 um2 at the tree
stage alone.

IR: the floorplan's early estimate (``flow/ir_estimate.tcl``, ``make
vpu900-ir-estimate``) scales the standard cells' 800 MHz power density and
the SRAMs' accessed-every-cycle figures by 9/8 and adds the numbers' SLVT
leakage (+0.074 mW). On release 1.0's grid it gives 1.97% (VDD) and 1.81%
(VSS) at 1.0 times and 2.47% and 2.27% at 1.25 times, against 2.4% and 3%;
release 1.0's own estimate on the same grid is 1.75% and 2.19% for VDD. The
grid is kept as it is; M8 and M9 may change only if sign-off's drop asks
for it.

Implementation
--------------

Floorplan
  The grade's floorplan folder is a copy of release 1.0's generated
  floorplan (outline, core, notch, SRAM places, pins, bumps), not generated
  anew. The flow's floorplan stage draws it with release 1.0's constraints,
  so that its timing repair finds nothing to change, as in release 1.0:
  with the grade's constraints that repair sized 7,228 cells, added 307
  buffers and swapped 928 cells to SLVT outside the budgeted step, and the
  placed cells grew by 62 um2 (first run of r21-grade-numbers). Placement
  and every later stage read the grade's constraints. The comparison
  ``make vpu900-compare-floorplan`` holds the grade's final DEF to release
  1.0's: die, rows, notch, pins and SRAMs.

SLVT
  The flow's repairs have SLVT on their dont-use list and make no Vt swap
  (``SKIP_VT_SWAP``), so SLVT enters only by the swap step
  (``flow/hooks/vt_swap_proc.tcl``), with a budget of 24.5% of the counted
  cells, half a point under the cap, since later stages only add cells:
  after placement with ideal clocks to +20 ps, in the tree stage ahead of
  the flow's repair to +10 ps, and on the routed, filled database with its
  extracted parasitics to +5 ps, ahead of the post-route ECO. Each stage's
  report gives the Vt mix before and after, every round and the path
  classes (``build/vpu900/vt``).

Repairs
  Setup is mended by the swap alone. The tree stage's repair fixes hold
  (``repair_timing -hold``), global routing repairs nothing, and the
  post-route ECO fixes hold and electrical limits in every mode at SS and FF,
  as in release 1.0.

Routing
  Placed at the grade's period, the lanes' logic crowds the strip between
  the SRAMs S1 and O0 and the notch, the only way from the lanes to the
  result channel, and the east-west routes over O0's pin edge. The strip
  takes cells at 20% and global routing holds back a tenth of M6's tracks and a fifth of M4's,
  as in every release (Floorplan document, section Macros).
