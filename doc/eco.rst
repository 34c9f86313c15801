Release 1.1 change
==================

Release 1.1 adds the saturation flag (``STATUS`` bit 2) and raises the
``ID`` version to 0x02, as the Interface document's Registers and Saturation
flag sections give them. Release 1.0's layout is frozen, so the change is
made as an engineering change order (ECO) on release 1.0's final routed
database. No placed cell of release 1.0 moves or is removed, and release
1.0 still builds from the same sources.

Release 1.2 replaces this ECO (Release 1.2 document). The ECO's scripts,
its make targets and its sign-off configurations run at commit ``f350900``,
on release 1.0's database of that commit; the later mends of the ring node,
the functional assertions and the capture timing are not in it, and ``make
signoff`` and CI do not build it. The patches in ``eco/`` still make the
sources that release 1.2 lays out.

Sources
-------

The RTL, model and testbench of release 1.0 stay in ``rtl/``, ``model/``,
``tb/`` and ``tests/``. The change to them is a set of patches in ``eco/``,
which ``make eco1-src`` applies to a copy in ``build/eco1/src``. The copy has
its own design description, and its synthesis, testbench runs, equivalence
checks and sign-off configurations read only the copy. The post-route repair
stage of the flow keeps its name ``eco``; everything of this change is named
``eco1``.

RTL change
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``vpu_requant``
     - a new register ``clipped`` in the second stage, loaded with ``q`` by
       the same clock gate, set when that result clips
   * - ``vpu_config``
     - the register ``status_saturated``: set by an int8 group of the write
       stage with any lane's ``clipped`` set, cleared by writing 1 to
       ``STATUS`` bit 2, set winning over that clear and ``rst`` winning over
       both; read as ``STATUS`` bit 2
   * - ``vpu_pkg``
     - ``ID`` version 0x02
   * - ``vpu``
     - the eight ``clipped`` outputs and the int8 write qualifier
       (``write_valid``, ``write_enable`` and ``write_int8`` of the write
       stage) to ``vpu_config``

The requantizer's second stage holds the exact product as a significand
product p, with the value p 2^(e - 271) for the exponent sum e. p is the
product of an 11-bit and an 8-bit significand, so it lies between 2^17 and
2047 x 255 = 0x7F701. A zero operand gives e of at most 254. The rounded value
therefore clips exactly when:

.. list-table::
   :header-rows: 1

   * - e
     - Positive result clips when
     - Negative result clips when
   * - 258 or less
     - never (below 64)
     - never
   * - 259
     - never (value at most 127.44)
     - never (value below 128)
   * - 260
     - p >= 0x3FC00 (value 127.5 or more)
     - p > 0x40400 (value above 128.5)
   * - 261
     - always (value 128 or more)
     - p > 0x20200 (value above 128.5)
   * - 262 or more
     - always
     - always

The RTL states the flag in this form, from the stage's registers, so that
it adds no logic to the rounding path. At e = 260 a negative p of exactly
0x40400 would be the tie -128.5, but 0x40400 = 2^10 x 257 is no product of
two significands, so that tie only occurs at e = 261 (0x20200 = 1028 x 128).
The datapath unit test compares the flag with the model's definition (the
rounded value outside -128 to 127) at the reachable products next to every
boundary of the table and on random products.

Timing of the flag
~~~~~~~~~~~~~~~~~~

A requantizer result and its ``clipped`` bit are registered at the end of
the requantizer's second stage, at the start of the write stage's cycle for
that group. In that cycle ``status_saturated`` is set from the OR of the
eight bits, qualified by the write stage's valid, write and int8 bits of the
group. The qualifier is that of every int8 group, not the bank's write
enable: an even group's results wait in the pack register and reach the
bank with the odd group's, one or more cycles later, so the flag is set at
or before the edge at which the word is written.

The path runs from the requantizers across the die to the register block.
It is one cycle at 1.25 ns with a few gates and a wire of up to about
200 um, so no extra register is planned, and the ECO adds none. Its slack is
measured at SS and FF in every mode after the ECO. If it missed, the RTL
patch would gain the register first (with its reset, its own scan place and
a changed Interface latency), and the ECO would be made again; the repair
stage alone may only add buffers.

Layout change
-------------

``make eco1`` runs the ECO on release 1.0's final database
(``6_final.odb``). It is a script on that database, not a run of the flow:

1. The fillers come out of the rows. Every release 1.0 instance is locked
   in place and marked so that no repair resizes or removes it.
2. The new logic is added as cells: the eight ``clipped`` flip-flops and
   ``status_saturated`` as scan flip-flops (the cell that the scan step
   gives every other register), the clip decode of each lane, the OR of the
   lanes, the set and clear logic, and the read multiplexer's change. The
   read multiplexer changes only by gates in front of three response
   register inputs (``core_rdata`` bits 2, 8 and 9), so that no release 1.0
   gate loses its load. The gates come from synthesis of a small netlist of
   the new logic alone, whose inputs are the nets of release 1.0's
   registers and whose outputs are the new registers' inputs.
3. Each new cell is placed at the mean of the pins that it connects to and
   legalized into free sites near there, with release 1.0's cells locked.
4. Each ``clipped`` flop is clocked from the gated clock net of its own
   requantizer's second stage (the net of that stage's ``q`` registers),
   and ``status_saturated`` from the net that clocks ``status_error``. Both
   are leaves of their quarter's tree, so the quarter of every new flop is
   that of its RTL unit. The scan enable comes from the nearest scan
   flop's net.
5. Each new flop joins a chain of its quarter's shift clock: the chain with
   the fewest flops among the four, after the nearest flop of that chain.
   The 16 chains then stay within 5% of each other in length. The chain
   definition is written again with the new flops and their inversion.
6. The nets whose pins changed, and the new nets, are routed again
   incrementally. The post-route repair stage of the flow then runs as in
   release 1.0, in every mode at SS and FF, and can only add buffers.
7. The rows are filled again, and the final netlist, parasitics, GDS and
   views are written from the ECO's database.

Sign-off
--------

The configurations ``vpu-eco1`` (functional workload) and ``vpu-eco1-shift``
(shift workload) take the same locked limits as ``vpu`` and ``vpu-shift``.
Their synthesized netlist is that of the patched RTL, so sign-off's
equivalence check proves the ECO's netlist against it, and the project's
equivalence step (``make eco1-equivalence``) proves the patched RTL against
that synthesis, guided by the synthesis's own stages, as release 1.0's is
proved.

Their frozen table starts at release 1.0's final layout and keeps:

.. list-table::
   :header-rows: 1

   * - Item
     - Kept
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - yes, the ECO adds no port
   * - ``placement``
     - yes; the fillers are taken out and put back, and are listed as
       exceptions
   * - ``clock_tree``
     - yes, apart from the nine new flops, which are new sinks
   * - ``netlist``, ``logic``, ``base_layers``
     - no: the ECO adds logic and cells
   * - wires on M8 and M9
     - yes, they hold only the power grid

The ECO's targets, as goals of both configurations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Estimate
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 1,000 at most
     - 9 flops, about 150 gates of clip decode, set, clear and read logic
       (synthesis of the new logic gave 217 with the e = 259 row and 152
       without it), the repair's buffers (about 50), and the fill cells of the
       gaps that the new cells split: the rows are filled again by position,
       so an untouched gap keeps its fill cells and their names, and each
       split gap gets one to three new ones
   * - ``nets_rerouted``
     - 2,000 at most
     - about 300 nets of release 1.0 that gain a pin (the requantizers'
       stage registers, ring address and data, the write stage's
       qualifiers, clock leaves, scan enables and chain links), about 200 new
       nets, the repair's nets and neighbours that the router moves

Equivalence of the lane products
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's netlist keeps release 1.0's synthesized cells, so sign-off's
equiv can pair it with a synthesis of the patched RTL only where that
synthesis builds the unchanged logic as release 1.0's did. The patched
synthesis therefore reads release 1.0's record of choices, which builds an
operator as release 1.0 did where the operator and its inputs are the same.
That record holds for 473 of the patched build's 531 operators, and not for
the products of lanes 2 to 7, whose stage-1 registers (``s1_wide``) equiv
leaves undecided.

Synthesis fixes the gates in front of each lane product's operands (an AND
of one operand with a term of the other operand's bits, on either operand
or on neither) in a step on words before any operator is built, and the
record does not cover that step. The synthesis reports only counts, and
its record names no operator, so the lines that show it are those of the
sums stage. Lane 2's product in release 1.0's synthesis takes both operands
through plain inverters:

::

   \$mul ... (.A({ _11_[2722], _11_[2780:2771] }),.B({ _11_[2653], _11_[2672], ... }),.Y(\op$.326.y ));
   assign \g_lane[2].u_lane.product  = \op$.326.y ;

In the patched synthesis each bit of its ``x`` operand passes an AND with
``~_11_[17513]``, a term of the other operand's inverted mantissa bits:

::

   assign _11_[17514]=_11_[2772]&~_11_[17513];
   ...
   \$mul ... (.A(_11_[17524:17514]),.B({ _11_[2654], _11_[2673], ... }),.Y(\op$.351.y ));

Release 1.0 gave that form to lanes 0, 3, 5 and 6 only. Of release 1.0's
508 operators, 35 are not found again in the patched build, and of the
patched build's 58 operators that are not built as the record tells, 24
are the new compares of the clip decode.

Run r17-eco1-cause (``make eco1-cause``) shows what moves the operand
gates. Synthesizing the released RTL with the record gives release 1.0's
netlist byte for byte, and a new ``ID``, another order of statements or new
logic without a register leaves all eight lanes as release 1.0 built them.
In every variant that adds a register, some lanes change, whatever sets the
register and wherever it stands. Release 1.1 adds nine, and with them
lanes 2, 3, 4, 5 and 7 take other operand gates, also when the nine are
written as instantiated kit flip-flops. With the nine in modules that
synthesis keeps apart, lanes 2, 4, 5 and 7 do. Lane 6's operand gates stay
as in release 1.0, but its products are built anew as well, for a reason
that the synthesis stages do not show.

Run r19-eco1-apart put the nine registers into a module of their own
(``vpu_saturation``), synthesized alone, and synthesized the patched design
with that module as a black box, so that the run that builds the lanes holds
no new register. It did not keep the lanes either. With the clip decode in
the requantizers, its 23 new compares are operators that the record does
not know, and lanes 0, 2, 4, 5, 6 and 7 change. With the decode in the box as
well, lanes 0, 1, 4 and 5 change and the run holds 506 operators, as with
one added register, so the black box appears to count there as a register
does. New logic without a register therefore leaves the lanes only where it
adds no operator, as the read of the write stage's int8 flag does.

The change needs its nine registers and its clip decode, and the ECO can't
replace release 1.0's lane products without moving placed cells, so
sign-off's equiv of release 1.1 stays open, on the pending list with this
cause. The rest of the chain holds: the patched RTL is proved equal to its
own synthesis.

Tests
-----

The patched testbench adds a run ``test=saturation``: a clip in each lane at
each end, values that round to exactly -128 and 127, a clip only in the even
or only in the odd group of a word (also with ``throttle`` 1), a clearing
write while clips stream and while none do, a write of 1 to bit 1 alone and
of 1 to bit 2 alone while the error bit is set, an illegal operation whose
values would clip, a softmax and a ``NORM_SUM`` whose earlier passes would
clip while their stored results do not, ``rst_n`` alone in mid-traffic with
a read of ``STATUS`` in the first cycle after it ends, ``ring_rst_n`` alone,
and a read of the bit through the ring while a softmax runs. The register
test checks ``ID``. The unit test of ``vpu_config`` drives a clip and a clearing
write into the same cycle. Coverage and mutants run on the patched RTL. The
gate simulation, the reset simulations and the shift simulation through all
16 chains run on the ECO's final netlist with its chain definition.

Result
------

Run r16-release11 made the ECO from a clean checkout: 161 cells added (the
nine flip-flops and 152 gates), none moved, removed or resized, 456 nets
routed again, every frozen item kept, and the new path at +522 ps of setup
at SS in func. Sign-off's equiv of the ECO's netlist against the synthesis
of the patched RTL stays open (82 lane registers undecided), as the README
and the pending list give. Run r18-release11-cause, a clean run of the
same layout with the overflow report and release 1.0's patience, gave the
same figures, no route overflow, and again 82 undecided registers, for the
cause that the section on the lane products gives. Run r20-own-shift-power
rebuilt both releases byte for byte and left the same 82 registers open.
