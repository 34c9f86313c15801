r15-eco1-names
==============

The first run of the release 1.1 ECO, ``make eco1 THREADS=8`` on commit
``3a2ef05``, on release 1.0's final database as ``make gds THREADS=10``
rebuilds it from the same sources (its post-route repair stage again added
1,084 cells, resized 208 and routed 2,533 nets, as in r13-closure). It was
judged by ``signoff run signoff/vpu_eco1.toml --only logic,timing,layout,goals``
(``-j 8``), so the bench, coverage, mutant and deck checks did not run.

The ECO added 161 cells (the nine flip-flops and 152 gates of the new
logic), routed 437 nets again and left no router marker. The chains came
out at 419 to 422 flops. The repair stage that follows found nothing to fix:
hold at FF was 14.3 ps in every mode by the flow's timing, and setup at SS
stayed at 19.1 ps.

Sign-off failed:

::

   FAIL  frozen       8 of 9 items passed
           fail listed: 1 frozen.except names that match no change: FILLER*
   FAIL  equiv        5 of 6 items passed
           fail registers: 8 of 6742 registers' next states differ from the synthesised netlist:
           g_lane[0].u_requant.clipped, g_lane[1].u_requant.clipped, ... and 3 more
   FAIL  parasitics   38 of 63515 loaded nets have no or partial parasitics (unrouted or open?):
           _000741_, _000898_, _001672_, _002247_, _005646_ and 33 more
   FAIL  slack        hold/func/FF -0.003397 ns, g_lane[5].u_requant.clipped$_DFF_P_/QN to
           u_reduce_tree.max_stage_1[29]$_DFF_P_/SI (the same in shift and capture)
   FAIL  power, ir    the parasitics do not fit the layout (instance
           g_lane\[0\].u_requant.clipped$_DFF_P_:SI not found)
   ERROR goals        softmax_fill_cycles: this run measured no figure bench_softmax_row_cycles

Diagnosis
---------

- The new flip-flops were created with plain brackets in their names,
  while the database keeps the netlist's escaped brackets in every name
  (``g_lane\[0\]``). The router found them either way, but the DEF then
  wrote ``g_lane[0].u_requant.clipped$_DFF_P_``, which sign-off's netlist
  and its extraction name differently. The 38 nets are those with a pin on
  a new flip-flop, whose parasitics did not attach, so the hold of the scan
  link from lane 5's flag was timed without its wire, and the power run
  could not read the SPEF. Net _000741_, for instance, was complete in the
  SPEF with all three pins connected.
- The synthesized netlist of the patched RTL was still the one from before
  the e = 259 row left the RTL patch (Design review, E4); it was being
  synthesized again while the run started.
- The frozen table listed the fillers as exceptions, but the rows are
  filled again by position, so an untouched gap keeps its fill cells and
  their names, and no filler counted as a change.
- The goal on the softmax figure needs the bench, which the run left out.

Fix
---

The ECO script creates every new instance with the database's escaped
name, and the frozen table lists only the nine new flip-flops (as new sinks
of the clock trees). The next run is r16-eco1.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15-eco1-names
   * - cells added / moved / removed / resized (sign-off's frozen figures)
     - 161 / 0 / 0 / 0
   * - nets routed again (sign-off) / by the ECO script
     - 456 / 437
   * - router markers
     - 0
   * - setup at SS, func (sign-off)
     - +26.4 ps
   * - hold at FF (sign-off)
     - -3.4 ps, on a new scan link without parasitics
