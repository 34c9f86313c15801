Arithmetic
==========

The lanes compute in an internal float of 19 bits (F19) that holds every BF16
and FP16 value exactly. Values are stored in BF16 or FP16 (``fmt`` 0 or 1),
the cross-lane tree and the row accumulator sum in FP32, and the requantizer
produces int8. Every operation is defined on the exact mathematical result of
its operands and rounds once, so the bit-exact model (``model/vpu_arith.py``)
and the RTL agree on every bit.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Format
     - Sign
     - Exponent
     - Fraction
     - Bias
     - Largest finite value
     - Smallest normal value
   * - F19
     - bit 18
     - 17:10
     - 9:0
     - 127
     - 0x3FBFF, (2 - 2^-10) 2^127
     - 2^-126
   * - BF16
     - bit 15
     - 14:7
     - 6:0
     - 127
     - 0x7F7F, (2 - 2^-7) 2^127
     - 2^-126
   * - FP16
     - bit 15
     - 14:10
     - 9:0
     - 15
     - 0x7BFF, 65504
     - 2^-14
   * - FP32
     - bit 31
     - 30:23
     - 22:0
     - 127
     - 0x7F7FFFFF, (2 - 2^-23) 2^127
     - 2^-126

F19 is the upper 19 bits of FP32. No format holds infinities, NaNs or
subnormal values in this unit, and zero is always +0 (all bits 0).

Reading a value
~~~~~~~~~~~~~~~

Every operand is read by the same rules, in every format:

* An exponent field of 0 reads as +0, whatever the sign and the fraction. This
  flushes subnormal inputs and turns -0 into +0.
* An all-ones exponent field reads as the largest finite magnitude of the
  operand's own format, with the operand's sign. An FP16 infinity reads as
  65504 and a BF16 NaN as 0x7F7F.
* Any other pattern reads as its IEEE value.

Rounding
~~~~~~~~

A result is rounded to a target format in three steps:

1. The exact result is rounded to the target's precision (11 significant bits
   for F19 and FP16, 8 for BF16, 24 for FP32), to nearest with ties to even,
   with an unbounded exponent.
2. A rounded magnitude below the target's smallest normal value gives +0.
3. A rounded magnitude above the target's largest finite value gives that
   largest finite value with the result's sign.

An exact zero gives +0. Note that step 1 comes first, so a value just below
the smallest normal value that rounds up to it is kept, and a value that
rounds up to 2^128 saturates.

Conversions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Conversion
     - Model function
     - Rule
   * - BF16 or FP16 to F19
     - ``bf16_to_f19``, ``fp16_to_f19``, ``fmt_to_f19``
     - read the value, then represent it exactly
   * - F19 to BF16 or FP16
     - ``f19_to_fmt``
     - read the value, then round to ``fmt``
   * - BF16 or FP16 to FP32
     - ``fmt_to_fp32``
     - read the value, then represent it exactly; equal to the F19 pattern
       followed by 13 zero bits
   * - FP32 to F19
     - ``fp32_to_f19``
     - read the value, then round to F19

Dequantization
--------------

A tile element q (int8, or int4 sign-extended to 8 bits, two's complement)
of a group with zero point zp (signed int8) and scale s (BF16) gives

   x = round_fmt((q - zp) s)

on the exact product, so (q - zp) is never rounded on its own. x is then
widened to F19 (``dequant``, and ``dequant_fmt`` for the stored pattern). A
scale with a zero exponent field gives x = +0, and a scale with an all-ones
exponent field reads as 0x7F7F or 0xFF7F, by its sign. A scratch element, or
a scalar or a second row's element, is read in ``fmt`` and widened to F19
unchanged.

Lane operations
---------------

Every lane operation gives two results from the same exact or approximated
value v: y = round_F19(v), which feeds the requantizer, and
y_fmt = round_fmt(v), which is stored and feeds the tree. y_fmt is never
rounded from y. Operand b is the dequantized scalar or second row's element,
or the broadcast register.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Name
     - v
     - Model function for y
   * - 0
     - pass
     - x
     - (y = x)
   * - 1
     - add
     - x + b
     - ``f19_add``
   * - 2
     - multiply
     - x b
     - ``f19_mul``
   * - 3
     - maximum
     - max(x, b)
     - ``f19_max``
   * - 4
     - exponent
     - E(x)
     - ``f19_exp``
   * - 5
     - reciprocal
     - R(x)
     - ``f19_recip``
   * - 6
     - subtract and exponent
     - E(d), with d = round_F19(x - b)
     - ``f19_exp(f19_sub(x, b))``
   * - 7
     - reserved
     - x, as pass
     -

The maximum compares values, so +0 is larger than every negative value and
max(x, x) is x. ``f19_abs`` clears the sign and is used only by the tree.
Subtract and exponent rounds twice, once for each of its two steps, because
the exponent is defined on an F19 input. ``lane(func, fmt, x, b)`` in the
model returns the pair (y, y_fmt).

Exponent
~~~~~~~~

E(x) approximates exp(x) = 2^(x log2 e) with integer steps. Let x have sign
s, biased exponent e and 11-bit significand m (the hidden bit and the
fraction).

1. x = +0 gives exactly 1.0. With e of 134 or more (\|x\| >= 128) the
   result saturates for positive x and is +0 for negative x.
2. The product P = m L, with L = 1512775 = round(log2(e) 2^20), is exact
   (32 bits).
3. Z = floor(P 2^(e - 139)), a fixed-point value of \|x\| log2 e with 18
   fraction bits. The shift discards bits, so the magnitude is truncated. Z is
   negated when s is 1, giving a two's complement value.
4. The integer part is I = floor(Z / 2^18) and the fraction f = Z mod 2^18.
   The top 5 bits of f select a segment i, and the low 13 bits are r.
5. The mantissa is M = T(i) + floor(S(i) r / 2^13), with
   T(i) = round(2^(16 + i/32)) for i from 0 to 32 and S(i) = T(i + 1) - T(i).
   T is rounded to the nearest integer, so T(0) = 65536 and T(32) = 131072.
6. E(x) = M 2^(I - 16), which the rounding then takes to F19 and to ``fmt``,
   with saturation above and flush to +0 below.

The table holds 32 pairs of a 17-bit base and a 12-bit slope.

Reciprocal
~~~~~~~~~~

R(x) approximates 1/x from a table of 1/(1 + f) on 64 segments with linear
interpolation. Let x have sign s, biased exponent e and fraction field F
(10 bits).

1. x = +0 gives the largest finite value of the target format (positive).
2. The top 6 bits of F select a segment i, and the low 4 bits are r.
3. The mantissa is Q = B(i) - floor(D(i) r / 16), with
   B(i) = round(2^23 / (64 + i)) for i from 0 to 64 and D(i) = B(i) - B(i + 1).
   B(0) = 131072 and B(64) = 65536.
4. R(x) = (-1)^s Q 2^(-17 - (e - 127)), rounded to F19 and to ``fmt``.

R(x) is exact for powers of two. An input above 2^126 gives a result below
2^-126 and is flushed to +0. The table holds 64 pairs of an 18-bit base and an
11-bit step.

Accuracy
~~~~~~~~

The error of y against the exact function was measured by the model's
self-test (``python3 -m model.vpu_arith``), which sweeps all 2^19 F19 patterns
with a normal or zero exponent field, computes exp and 1/x in double
precision, and expresses \|y - f(x)\| in F19 units in the last place of
f(x). Inputs whose exact result lies outside the F19 normal range are checked
for saturation or +0 instead.

.. list-table::
   :header-rows: 1

   * - Function
     - Worst error
     - Worst input
     - Saturation and flush
   * - E(x), exponent
     - 0.629 ulp
     - 0x614DB (-77.6875)
     - every input with exp(x) above the largest F19 value saturates, and
       every input with exp(x) below 2^-126 gives +0
   * - R(x), reciprocal
     - 0.613 ulp
     - 0x0041B (1.026 2^-126)
     - +0 gives the largest value; inputs above 2^126 give +0

Rounding alone accounts for 0.5 ulp. The remainder comes from the
interpolation (about 6 10^-5 relative for both tables) and, for the
exponent, from L and the truncation of Z. The self-test fails when either
figure exceeds its bound (0.63 and 0.62 ulp) or when a result outside the
normal range is not saturated or flushed. The error of y_fmt was not swept,
and it is bounded by half a unit of ``fmt`` plus the same approximation error.

FP32 sums
---------

Every FP32 addition (``fp32_add``) rounds the exact sum of its two operands
once, to nearest even, with flush to +0 below 2^-126 and saturation at
0x7F7FFFFF.

Tree sum
~~~~~~~~

The tree sums the ``LANES`` stored values y_fmt of one element group. Each is
widened exactly to FP32, the list is padded with +0 to eight entries, and the
sum is taken pairwise: (v0 + v1), (v2 + v3), (v4 + v5), (v6 + v7) on the first
level, then the pairs of those, then the last pair (``tree_sum``). Entry v_j
is element 8g + j of group g, held by lane j. Adding +0 leaves a value
unchanged, so the padding has no effect on the result.

Row sum
~~~~~~~

The row accumulator keeps two FP32 partial sums. Accepted element groups are
counted from 0 at the first group of a pass. Group k is added to P_even when k
is even and to P_odd when k is odd, each partial starting at +0, and the row
sum is P_even + P_odd (``row_sum``). The partials alternate by accepted group,
not by cycle, so cycles without a valid group change nothing. Note that the
result differs from a sequential sum in general. For example the groups 2^24,
1, 1, 1 give P_even = 2^24 (the tie rounds to even), P_odd = 2 and a row sum of
2^24 + 2.

Maxima
~~~~~~

The tree's maximum (``tree_max``) is the largest of the lanes' stored values,
widened to F19, or the largest magnitude when a pass asks for one. The row
maximum (``row_max``) is the largest of the groups' maxima. Both are exact.

Broadcast value
~~~~~~~~~~~~~~~

The broadcast register holds F19 values, with R rounded to F19. After a sum
pass it holds R(round_F19(row sum)) (``sum_recip``). After a maximum pass it
holds the row maximum, or R of it where the pass asks for the reciprocal.

Requantizer
-----------

The requantizer forms the exact product of the lane result y (F19) and the
BF16 scale s, rounds it to an integer with ties to even, and saturates to the
int8 range:

   q = min(127, max(-128, round_half_even(y s)))

(``requant``). A zero or flushed y or s gives 0, and an all-ones exponent
field reads as the largest finite value of its format, as for every operand.
For example 2.5 gives 2, 3.5 gives 4, -2.5 gives -2, 127.5 gives 127 and
-128.5 gives -128.

Datapath pipelines
------------------

Every datapath unit registers its outputs and takes one element group per
cycle. There are no stalls inside these units: a cycle either carries a group
(the unit's valid input is high) or nothing. Each stage's data registers are
loaded only in a cycle whose valid is high, through a clock gate enabled by
that valid, and only the valid bits and the row accumulator's loop control
have a synchronous reset. Cycle numbers below count from the cycle in which
the unit samples a group.

.. list-table:: Dequantizer (``vpu_dequant``), 2 cycles
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - q - zp, its magnitude, and the exact product with the scale's significand; scratch and operand values are held
   * - 2
     - normalization, rounding to ``fmt``, widening to F19

.. list-table:: Lane (``vpu_lane``), 6 cycles for every function
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - operand select (``b_sel``), decode, magnitude compare, alignment of the smaller addend with a sticky bit; product of the significands
   * - 2
     - addition or subtraction, leading-zero count and normalization; normalization of the product
   * - 3
     - rounding to F19 of the exponent's or reciprocal's input (d = x - b for subtract and exponent)
   * - 4
     - exponent: product with L, shift to fixed point, negation; reciprocal: table and interpolation
   * - 5
     - exponent: 2^f by table and interpolation
   * - 6
     - rounding of the same value to F19 (y) and to ``fmt`` (y_fmt)

Functions that need fewer steps pass their value through the later stages,
so every function leaves the lane six cycles after it enters.

.. list-table:: Requantizer (``vpu_requant``), 2 cycles
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - exact product of the significands of y and the scale, sum of the exponents
   * - 2
     - shift to an integer, rounding to nearest even, saturation to int8

.. list-table:: Reduction tree (``vpu_reduce_tree``), 6 cycles
   :header-rows: 1

   * - Cycle
     - Sum
     - Maximum
   * - 1
     - widening to FP32; first level: alignment and addition
     - widening to F19 (magnitudes where asked); first and second levels
   * - 2
     - first level: normalization and rounding
     - third level
   * - 3 and 4
     - second level
     - held
   * - 5 and 6
     - third level
     - held

Each FP32 adder (``vpu_fp32_add``) splits into an alignment and addition
half, with two guard bits and a sticky bit below the 24-bit significand, and
a normalization and rounding half.

Row accumulator
~~~~~~~~~~~~~~~

``vpu_row_accum`` takes the tree's sum and maximum with ``first``, ``last``
and ``mode`` (1 sum, 2 maximum). With t the cycle in which the last group of
a pass is presented, its outputs appear as follows.

.. list-table::
   :header-rows: 1

   * - Output
     - Cycle
     - Value
   * - ``row_max_valid``
     - t + 1
     - ``row_max``, the row maximum, held until the next maximum pass
   * - ``row_sum_valid``
     - t + 4
     - ``row_sum``, P_even + P_odd, held until the next sum pass
   * - ``bcast_valid`` after a maximum pass
     - t + 2
     - ``bcast`` = row maximum
   * - ``bcast_valid`` after a maximum pass with ``bcast_recip_max``
     - t + 4
     - ``bcast`` = R(row maximum)
   * - ``bcast_valid`` after a sum pass
     - t + 7
     - ``bcast`` = R(round_F19(row sum))

A group read from a tile bank in cycle 0 reaches the tree in cycle 10 and the
accumulator in cycle 16, so the row sum is registered at the end of cycle 19,
20 cycles after the read, and the reciprocal of the sum is in ``bcast`` from
cycle 23.

The broadcast path takes one result at a time. Two passes with a reduction
must end at least seven cycles apart, except that a sum pass may follow a sum
pass at any distance. Two assertions in the unit fire when a row sum and a row
maximum, or two broadcast updates, meet in one cycle. The sequencer starts a
pass that reads ``bcast`` only after ``bcast_valid``, which keeps to this rule
in normal operation.

Loops
~~~~~

The running maximum is a one-cycle loop: the ``row_max`` register, one F19
comparison (sign, then 18 bits of exponent and fraction) and a multiplexer
back into the register, which loads the group's maximum instead when
``first`` is high.

The row sum is a two-cycle loop through one pipelined FP32 adder. In the
first cycle the partial of the group's parity (or +0 for the first group of
each parity) is aligned and added to the group's sum. In the second cycle the
result is normalized, rounded and written back into that partial. Groups
alternate between the partials by accepted group, so each partial is read at
most every second cycle, after its previous update has been written, whatever
the bubbles between groups. A parity bit and a flag that an odd group has
been seen are the loop's control, and ``first`` clears both. The combine reads
both partials two cycles after the last group and adds them in a second FP32
adder of the same kind.

Timing of the units alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit was synthesized alone at the SS corner (0.63 V, 100 C) with RVT and
LVT cells and no SLVT, built for a 1.1 ns clock, and the netlist was timed at
1.25 ns with 35 ps setup uncertainty, a 5% late derate, inputs arriving 60 ps
after the clock edge (a register's clock-to-output delay) and no wires. The
aim is at most 1.15 ns from clock edge to the end of setup, which leaves the
rest for placement and the clock tree. These are pre-layout estimates from
one run each, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Behind a clock gate
     - Worst path
     - Arrival (ps)
     - Slack (ps)
   * - ``vpu_lane`` (one lane)
     - 3009
     - 231
     - 97%
     - ``x`` to the stage 1 product register
     - 1007
     - 172
   * - ``vpu_reduce_tree``
     - 7036
     - 622
     - 99%
     - ``fmt`` to a first-level adder's stage register
     - 1054
     - 131
   * - ``vpu_row_accum``
     - 3016
     - 269
     - 94%
     - ``sum_in`` to the accumulating adder's stage register
     - 1007
     - 179
   * - ``vpu_dequant``
     - 5233
     - 580
     - 99%
     - ``zero_point`` to the stage 1 product register
     - 1099
     - 77
   * - ``vpu_requant`` (one lane)
     - 422
     - 72
     - 97%
     - ``y`` to the stage 1 product register
     - 1031
     - 154

In the same run the running maximum loop arrives at 749 ps (slack 430 ps),
and the two halves of the row-sum loop at 877 ps and 874 ps (slack 309 ps and
311 ps). With ``LANES`` = 8 the datapath comes to about 42,700 cells before
scan insertion (eight lanes and eight requantizers with one tree, accumulator
and dequantizer).
