r05-clock-fix
=============

The clock trees of r04 were rebuilt with two changes (commit ``61a3063``),
and the layout was routed again and judged by sign-off's ``clocks``,
``slack`` and ``electrical`` checks alone.

Cause and fix
-------------

Each SRAM's clock pin had been joined to the nearest leaf net of its
quarter's tree. The leaf's driver stood up to 50 um from the pin, so the
registers on that leaf net carried the SRAM's wire, and 17 clock pins saw
edges of up to 127 ps at typical against the limit of 60 ps. Each SRAM now
has a buffer of its own (``BUFx8``), placed beside the nearest leaf buffer
and fed from that buffer's input, so it stays at the leaves' level of the
tree while no register shares its wire.

The buffers that level the shift clocks with ``clk`` at the quarter
multiplexers had been put in front of the multiplexers alone. The core
reset synchronizer, a port register, then ran 114 ps ahead of the mean
arrival. They now delay the whole ``clk`` tree behind the root, and only the
shift-clock generator stays on the root.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r04
     - r05
   * - Clock slew at typical
     - 127.4 ps (17 pins over 60)
     - 35.1 ps
   * - Port skew, func at SS
     - 114.3 ps (reset synchronizer)
     - within the limit (``clocks`` 30 of 30)
   * - Setup WNS func / shift / capture, SS
     - +46.3 / +50.3 / +46.3 ps
     - +42.9 / +41.2 / +42.9 ps
   * - Hold WNS func / shift / capture, FF
     - +7.7 / +7.7 / +7.7 ps
     - +6.7 / +10.0 / +6.7 ps
   * - Global route overflow
     - 7 tracks on 7 edges
     - 22 tracks on 22 edges, all with free tracks
   * - Router markers
     - 1
     - 1 (the same M4 spacing between ``u_s1`` and ``u_o0``)

::

   PASS  electrical   19 of 19 items passed, 421 s
   PASS  slack        57 of 57 items passed, 422 s
   PASS  clocks       30 of 30 items passed, 1551 s
   figures: period_ns=1.25 setup_slack_ns=0.041189 hold_slack_ns=0.006715

Static drop with the feed points on the straps
----------------------------------------------

Sign-off computes no VDD drop from the configured feed points, which lie
0.48 um east of the VDD straps (r04). To see what the grid gives, a scratch
copy of the configuration, outside the project, moved every feed point 0.481
um west onto its strap, and ``--only power,ir`` ran on this layout for both
workloads. The figures rest on the SRAMs' typical-only power and are
estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - func, ``test=workload``
     - 35.7 mW
     - 1.15%
     - 1.63%
     - 2.4%
   * - shift, ``test=shift``
     - 24.1 mW
     - 0.92%
     - 1.27%
     - 2.4%

Not checked
-----------

The other checks were not run on this layout; the next whole run is that of
``make signoff`` from a clean checkout.
