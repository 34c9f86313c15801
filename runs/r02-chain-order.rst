r02-chain-order
===============

The chain definition of r01-first-place showed three of the seven
synchronizers with another flop between their first and second stage
(``u_ring_node.u_hold_sync.stage1`` was followed by
``u_ring_node.ring_epoch``, ``u_ring_node.u_ack_sync.stage1`` by
``u_ring_node.u_hold_sync.stage2``, ``u_config.u_epoch_sync.stage1`` by
``u_config.u_req_sync.stage2``). A first stage then drives a second flop
through its scan input, which breaks the rule that it feeds only its second
stage.

Cause and fix
-------------

The scan flop has only QN, so synthesis places an inverter between the two
stages, and the stitch linked a flop to the next only where its output went
straight to one data pin. Links now follow a lone buffer or inverter, and
the flops fed from the other clock domain are found through up to three
cells of logic, which also catches ``u_config.u_ring_state_sync.stage1``
behind its reset gate. No chain may end on any of these 84 flops, and the
stitch stops the flow if one would.

::

   11 215 u_ring_node.u_hold_sync.stage1$_DFF_P_ 1
   11 216 u_ring_node.u_hold_sync.stage2$_DFF_P_ 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r01-first-place
     - r02-chain-order
   * - synchronizers with their stages adjacent
     - 4 of 7
     - 7 of 7
   * - chains ending on a flop fed across domains
     - 0 (not checked)
     - 0 (checked)
   * - chain lengths
     - 409 to 412
     - 409 to 412
   * - func setup WNS at SS
     - -572 ps
     - -577 ps
   * - func hold WNS at FF
     - not timed
     - -2.8 ps

The same run timed every mode at FF for the first time. The worst hold
paths end at SRAM pins (``u_sequencer.iss_read[5]`` to ``u_p1.u_macro``,
-2.8 ps), with ideal clocks and before any hold repair.

Not checked
-----------

The scan shift simulation through the chains has not been run on this
netlist. No clock tree was built and nothing was routed.
