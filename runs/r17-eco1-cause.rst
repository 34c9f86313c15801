r17-eco1-cause
==============

Why sign-off's equiv of release 1.1 leaves the stage-1 product registers of
lanes 2 to 7 undecided. ``make eco1-cause`` synthesizes the released RTL and
ten variants of it with release 1.0's record of choices, as ``eco1-synth``
synthesizes the patched RTL, and compares each lane's product with release
1.0's synthesis. It ran in ``/work/main`` on the sources of this record's
commit, at five threads for each synthesis. Synthesis gives the same netlist
at any thread count.

Where the patched build departs
-------------------------------

The patched build follows release 1.0's record for 473 of its 531
operators; 24 of the 58 others are the new compares of the clip decode.
The product of each lane is an 11 by 11 bit multiplication
(``x_significand * o_significand``) whose operands are zero when their
exponent field is zero. In release 1.0's sums stage, lane 2's product takes
both operands through plain inverters:

::

   \$mul ... (.A({ _11_[2722], _11_[2780:2771] }),.B({ _11_[2653], _11_[2672], ... }),.Y(\op$.326.y ));
   assign \g_lane[2].u_lane.product  = \op$.326.y ;

In the patched build, the same product takes each bit of its ``x`` operand
through an AND with ``~_11_[17513]``, a term that is the AND of the other
operand's inverted mantissa bits and one more signal:

::

   assign _11_[17514]=_11_[2772]&~_11_[17513];
   ...
   assign _11_[17524]=~_11_[2719]&~_11_[17513];
   \$mul ... (.A(_11_[17524:17514]),.B({ _11_[2654], _11_[2673], ... }),.Y(\op$.351.y ));

Release 1.0 built that form for lanes 0, 3, 5 and 6 and not for the others.
The gates in front of the operands are fixed at a step on words before the
sums are built, and the record of choices steers an operator only where the
operator and its inputs are those of release 1.0. So where the operand
gates differ, the product and the sum behind it are built anew, and equiv
can't pair their inner points with release 1.0's.

What moves the operand gates
----------------------------

.. list-table::
   :header-rows: 1

   * - Variant (``eco/cause/``)
     - Registers
     - Operators built as the record tells
     - Lanes 0 to 7 built as release 1.0 (= same, x other)
   * - ``released``: the released RTL
     - 6,733
     - 508 of 508
     - ``========`` (the netlist is release 1.0's, byte for byte)
   * - ``id_only``: ``ID`` version 0x02
     - 6,733
     - 508 of 508
     - ``========``
   * - ``statement_order``: two register blocks of ``vpu_config`` swapped
     - 6,733
     - 508 of 508
     - ``========``
   * - ``flag_logic_without_register``: the write stage's int8 flag read
       into ``STATUS`` bit 2 through gates alone
     - 6,733
     - 508 of 508
     - ``========``
   * - ``register_from_ring``: one register, set from ring data
     - 6,734
     - 479 of 506
     - ``xx==xx==``
   * - ``register_from_scratch``: one register, set by a ``SCRATCH`` write
     - 6,734
     - 479 of 506
     - ``xx==xx==``
   * - ``register_at_top``: the saturation register in ``vpu``, set by int8
       writes
     - 6,734
     - 479 of 506
     - ``xx==xx==``
   * - ``two_registers``: two registers, set from ring data
     - 6,735
     - 482 of 507
     - ``==x==x=x``
   * - ``release11``: the change (``eco/rtl.patch``)
     - 6,742
     - 473 of 531
     - ``==xxxx=x`` (the netlist is ``eco1-synth``'s, byte for byte)
   * - ``kit_flip_flops``: the change with its nine registers as
       instantiated ``DFFHQNx1`` cells
     - 6,742
     - 473 of 531
     - ``==xxxx=x``
   * - ``flag_without_write_qualifier``: the change, set by any clip
     - 6,742
     - 488 of 531
     - ``xx=x=x==``

The order of the text, the names of the registers, a constant and new logic
without a register leave every lane as release 1.0 built it. Any one added
register changes lanes 0, 1, 4 and 5, whatever sets it and wherever it
stands; two change lanes 2, 5 and 7. The nine registers of release 1.1
change lanes 2, 3, 4, 5 and 7, also when they are written as kit
flip-flops, and the same nine with another set condition change lanes 0,
1, 3 and 5. Lane 6's operands enter as in release 1.0 to a depth of six
gates, yet its product registers are undecided too and its operators are
not among those built as the record tells; the stages do not show why.

Also run by hand, with a changed copy of the synthesis script and not
reproduced by ``make eco1-cause``:

- the released RTL at a period of 1,151 ps in place of 1,150: all lanes as
  release 1.0, so the estimate's timing alone does not move them;
- the released RTL and the change with other rules for unknown values
  (``steps``, ``proved``) and with the longer self-check: the same netlists
  as without them;
- the change with the flag's registers in two modules of their own that
  synthesis keeps apart: lanes 0, 1, 3 and 6 as release 1.0, the others not.

Result
------

The form of the lane products follows the registers of the whole design,
and the change needs nine of them, so no text of the change and no setting
tried keeps lanes 2 to 7 as release 1.0's netlist has them. The ECO's
netlist can't take the patched build's lane products either, since they
would move and replace placed cells. Sign-off's equiv of release 1.1 stays
open on the pending list with this cause. The project's own equivalence of
the patched RTL with its own synthesis passes (exit 0), so the chain is
open only at the step from that synthesis to the ECO's netlist.

The kit flip-flops and the kept modules, the fourth attempt, were judged
here at synthesis only. Their lane products are not release 1.0's, and their
registers would need an ECO under other names, so neither was carried
through the ECO and sign-off's equiv.

Not checked here: whether a seed or a variant of the lane RTL could give
release 1.0's forms by chance. Neither was tried, because a search over
draws is no fix and the lane RTL is release 1.0's.
