r19-eco1-apart
==============

A fifth attempt at sign-off's equiv of release 1.1, judged at synthesis.
Run r17-eco1-cause had shown that new logic without a register leaves every
lane product as release 1.0 built it, while any added register moves the
operand gates of some lanes. The nine registers of the change were
therefore put into a module of their own (``vpu_saturation``), synthesized
in a run of its own, and the patched design was synthesized around it with
the module as a black box and release 1.0's record of choices, so that the
run that builds the lanes holds none of the nine. ``make eco1-cause`` ran
both arrangements beside r17's variants, in ``/work/main`` on the files of
commit 76e5215, at 14 threads for each synthesis (4 min 38 s in all).

The two variants
----------------

``registers_apart`` is the change as ``eco/rtl.patch`` has it, with the
eight ``clipped`` registers and ``status_saturated`` moved into
``vpu_saturation``. Each requantizer keeps its clip decode and passes the
flag and its second stage's gated clock to the box; ``vpu_config`` keeps
the clearing decode and reads the flag back into ``STATUS`` bit 2.

``registers_and_clip_apart`` also moves the clip decode into the box, which
then reads each requantizer's stage-1 product, exponent and sign. The
design's run then holds no new operator either, only wires to the box and
the read of the flag.

The box's own runs built 9 registers and 6 gates (15 cells) for the first
variant and 9 registers and 140 gates (149 cells) for the second.

Result
------

Lines of ``build/eco1/cause/lane_products.txt``:

::

   run                          registers  operators alike  lanes built as in build/vpu/synth
   released                          6733       508 of 508  ======== (8 of 8)
   flag_logic_without_register       6733       508 of 508  ======== (8 of 8)
   register_at_top                   6734       479 of 506  xx==xx== (4 of 8)
   registers_and_clip_apart          6733       479 of 506  xx==xx== (4 of 8)
   registers_apart                   6733       472 of 531  x=x=xxxx (2 of 8)
   two_registers                     6735       482 of 507  ==x==x=x (5 of 8)
   release11                         6742       473 of 531  ==xxxx=x (3 of 8)

.. list-table::
   :header-rows: 1

   * - Synthesis of the patched design
     - Registers in the run that builds the lanes
     - Operators built as the record tells
     - Lanes built as release 1.0
   * - whole, as ``eco1-synth`` (r17, r18)
     - 6,742
     - 473 of 531
     - 0, 1, 6
   * - box apart, clip decode in the requantizers
     - 6,733
     - 472 of 531
     - 1, 3
   * - box apart, clip decode in the box
     - 6,733
     - 479 of 506
     - 2, 3, 6, 7

Neither variant builds all eight lanes as release 1.0 did. With the clip
decode in the design's run, its 23 new compares are operators that the
record doesn't know, and six lanes take other operand gates although no
register was added. With the decode in the box, the design's run changes
lanes 0, 1, 4 and 5 and holds 506 operators, exactly as every variant with
one added register does, which suggests that synthesis counts the black box
there as it counts a register. So the premise of this attempt, that the run
without the nine registers builds the lanes as release 1.0 did, holds for
neither arrangement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r18-release11-cause)
     - After
   * - Lanes of the patched synthesis built as release 1.0
     - 3 of 8
     - 2 of 8 and 4 of 8 (the two variants)
   * - Sign-off's equiv of release 1.1, undecided registers
     - 82 of 6,742
     - not run on either variant

Not done
--------

Neither variant was carried on: the RTL patch, the model, the bench, the
ECO script and the configurations of release 1.1 are unchanged, and
sign-off's equiv was not run against either synthesis, because the lanes
that the variants rebuild would leave lane registers undecided again. The
joined netlist was not written and the project's own equivalence was not
run on it. The variants' RTL was synthesized only and not simulated.
``lane_products.py`` had to learn the made-up gate vector's number, which
the black box moved from ``_11_`` to ``_9_``; r17's variants give the same
table as before with the changed script.

Also run by hand, outside the make targets: the patched synthesis with its
design as read written out in words beside the netlist (the netlist stayed
the same, byte for byte), as a reference against which the equivalence
checker could prove the ECO's final netlist whatever its arithmetic. The
checker refused that job before any proof (exit 4): a reference in words
needs every clock to come from one clock input through buffers and clock
gates, and the ring node's clock gates sit behind the test-mode clock
multiplexers, also with ``test_mode`` held at 0. So no own check proves the
ECO's final netlist against the patched RTL, as before.

