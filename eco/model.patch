--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,13 +13,17 @@
 4 STATUS, 5 OPS_DONE, 6 ROW_MAX, 7 ROW_SUM, 8 which of 4 to 7 to check
 (bits 0 to 3), 9 result words a softmax row, for the throughput figure,
 10 the result word after which res_ready is held low, 11 for how many
-cycles, 12 bit 0: leave a STATUS error set after the check.
+cycles, 12 bit 0: leave a STATUS error set after the check, bit 1: leave the
+STATUS saturated bit set after the check.
 
-The testbench clears a STATUS error after every checked segment unless told
-not to, and applies the core resets that each run's scenario names, so the
+The testbench clears a STATUS error and the saturated bit (STATUS bits 1 and 2,
+with one write of 1 to each bit that is set) after every segment whose STATUS
+it checks, unless told not to, so that every segment's clips are judged on
+their own. It applies the core resets that each run's scenario names, so the
 model here follows the same sequence.
 """
 
+import copy
 import os
 import random
 import sys
@@ -76,6 +80,7 @@
         self.stall_at = NONE
         self.stall_length = 0
         self.keep_error = False
+        self.keep_saturated = False
 
     def op(self, word):
         self.ops.append(word)
@@ -196,6 +201,7 @@
     def play(self, segment):
         results = self.model.run(segment.ops, segment.beats)
         registers = self.model.registers()
+        self.status = registers[vm.REG_STATUS]
         info = [
             MARKER,
             len(segment.ops),
@@ -209,7 +215,7 @@
             segment.row_words,
             segment.stall_at,
             segment.stall_length,
-            1 if segment.keep_error else 0,
+            (1 if segment.keep_error else 0) | (2 if segment.keep_saturated else 0),
             0,
             0,
             0,
@@ -221,6 +227,8 @@
         hex_file(base + ".results.hex", results, 32)
         if self.model.error and segment.mask & CHECK_STATUS and not segment.keep_error:
             self.model.clear_error()
+        if self.model.saturated and segment.mask & CHECK_STATUS and not segment.keep_saturated:
+            self.model.clear_saturated()
         return results
 
     def abort(self, segment):
@@ -1008,9 +1016,467 @@
     run.abort(segment)
 
 
+# saturation flag (release 1.1)
+
+
+def rounded(product, bits):
+    """A positive integer rounded to `bits` significant bits, ties to even, as
+    (significand, exponent) with product about significand 2^exponent."""
+    shift = product.bit_length() - bits
+    if shift <= 0:
+        return product << -shift, shift
+    significand = product >> shift
+    remainder = product & ((1 << shift) - 1)
+    half = 1 << (shift - 1)
+    if remainder > half or (remainder == half and significand & 1):
+        significand += 1
+    if significand >> bits:
+        significand >>= 1
+        shift += 1
+    return significand, shift
+
+
+def zero_point_for(difference):
+    """A zero point that puts q = zero point + difference in -128 to 127."""
+    if difference > 127:
+        return -128
+    if difference < -128:
+        return 127
+    return 0
+
+
+class ChosenValues:
+    """Tile groups of 16 int8 elements in which one element dequantizes, in
+    FP16, to a chosen pattern and the others to values that the requantizer
+    keeps in range, so that an operation of one group with int8 1 and fmt
+    FP16 feeds one chosen requantizer input to one lane. The requantizer's
+    exact product is then the FP16 significand times the scale's."""
+
+    def __init__(self):
+        # FP16 significand -> (q - zero point, tile scale significand,
+        # exponent of the rounded product), the largest difference first
+        self.ways = {}
+        for difference in range(255, 0, -1):
+            for significand in range(128, 256):
+                key, shift = rounded(difference * significand, 11)
+                self.ways.setdefault(key, (difference, significand, shift))
+
+    def group(self, rng, y, scale, element):
+        """Values and parameter word of a group whose element `element` is the
+        FP16 pattern y and whose other elements do not clip at `scale`."""
+        if y & 0x7FFF == 0:
+            difference, tile_scale = 0, BF16_ONE
+        else:
+            exponent = ((y >> 10) & 0x1F) - 15
+            difference, significand, shift = self.ways[(y & 0x3FF) | 0x400]
+            biased = exponent - 10 + 134 - shift
+            assert 0 < biased < 255, hex(y)
+            tile_scale = (biased << 7) | (significand - 128)
+            if y >> 15:
+                difference = -difference
+        zero_point = zero_point_for(difference)
+        low = max(-128 - zero_point, -40)
+        high = min(127 - zero_point, 40)
+        values = []
+        for e in range(16):
+            d = difference if e == element else 0
+            for _ in range(20 if e != element else 0):
+                trial = rng.randint(low, high)
+                x = arith.dequant(zero_point + trial, zero_point, tile_scale, 1)
+                if not arith.requant(x, scale)[1]:
+                    d = trial
+                    break
+            values.append(zero_point + d)
+        got = arith.dequant_fmt(values[element], zero_point, tile_scale, 1)
+        assert got == y, f"{y:#06x} came out as {got:#06x}"
+        return values, tile_scale | ((zero_point & 0xFF) << 16)
+
+
+def clips(y, scale):
+    """The saturation flag of FP16 value y at requantizer scale `scale`."""
+    return arith.requant(arith.fp16_to_f19(y), scale)[1]
+
+
+# requantizer inputs (FP16 y, BF16 scale) at the boundaries of the clip table
+# of the Release 1.1 change document (RTL change) that the arithmetic reaches:
+# e is the exponent sum and p the product of the significands. No product
+# reaches 0x7F800 (the largest is 0x7F701) or 0x40400, so e 259 never clips
+# and -128.5 at e 260 does not occur; the nearest products on either side
+# stand in for them
+CLIP_HIGH = [
+    (fp16(6, 0), bf16(0, 127)),                # 127.5 at e 260, p 0x3FC00 = 1024 x 255
+    (fp16(6, 64), bf16(0, 112)),               # 127.5 at e 260, p 0x3FC00 = 1088 x 240
+    (fp16(6, 1906 - 1024), bf16(0, 9)),        # 127.501 at e 260, p 0x3FC02, the next above
+    (fp16(7, 0), BF16_ONE),                    # 128 at e 261, the smallest p
+    (fp16(7, 1023), bf16(0, 127)),             # 509.8 at e 261, the largest p
+    (fp16(0, 0), bf16(8)),                     # 256 at e 262
+    (fp16(15, 1023), bf16(100)),               # 65504 x 2^100, e 369
+    (fp16(-3, 5), 0x7F80),                     # a scale of all-ones exponent, read as the largest
+    (fp16(7, 0, 1), bf16(0, 0, 1)),            # -128 x -1
+]
+CLIP_LOW = [
+    (fp16(6, 1083 - 1024, 1), bf16(0, 243 - 128)),  # -128.5005 at e 260, p 0x40401 = 1083 x 243
+    (fp16(6, 1539 - 1024), bf16(0, 171 - 128, 1)),  # -128.5005 at e 260, p 0x40401 = 1539 x 171
+    (fp16(7, 5, 1), BF16_ONE),                 # -128.625 at e 261, p 0x20280, the next above 0x20200
+    (fp16(7, 8, 1), BF16_ONE),                 # -129 at e 261
+    (fp16(6, 1023, 1), bf16(0, 127)),          # -254.9 at e 260, the largest p
+    (fp16(8, 0), bf16(0, 0, 1)),               # -256 at e 262
+    (fp16(15, 1023, 1), bf16(100)),            # -65504 x 2^100
+    (fp16(0, 0), 0xFFC1),                      # a negative scale of all-ones exponent
+]
+IN_RANGE = [
+    (fp16(6, 1079 - 1024), bf16(0, 242 - 128)),    # 127.499 at e 260, p 0x3FBFE, the next below 0x3FC00
+    (fp16(6, 1573 - 1024), bf16(0, 166 - 128)),    # 127.499 at e 260, p 0x3FBFE = 1573 x 166
+    (fp16(6, 1023), bf16(-1, 127)),            # 127.44 at e 259, the largest p
+    (fp16(6, 1023, 1), bf16(-1, 127)),         # -127.44 at e 259
+    (fp16(6, 1023), bf16(-1, 127, 1)),         # -127.44 at e 259, the sign in the scale
+    (fp16(6, 1907 - 1024, 1), bf16(0, 10)),    # -128.499 at e 260, p 0x403FE, the next below 0x40400
+    (fp16(7, 4, 1), BF16_ONE),                 # -128.5 at e 261, p 0x20200, ties to -128
+    (fp16(7, 3, 1), BF16_ONE),                 # -128.375 at e 261, p 0x20180
+    (fp16(7, 0, 1), BF16_ONE),                 # -128 at e 261, the smallest p
+    (fp16(7, 0), bf16(0, 0, 1)),               # -128, the sign in the scale
+    (fp16(6, 1008), BF16_ONE),                 # 127 at e 260
+    (fp16(6, 1016, 1), BF16_ONE),              # -127.5 at e 260, ties to -128
+    (fp16(6, 1000), BF16_ONE),                 # 126.5, ties to 126
+    (fp16(6, 1023), bf16(-2, 127)),            # 63.7 at e 258, the largest p
+    (fp16(6, 1023, 1), bf16(-2, 127)),         # -63.7 at e 258
+    (0x0000, 0x7F7F),                          # a zero operand at the largest scale
+    (fp16(15, 1023), 0x0000),                  # the largest operand at a zero scale
+    (fp16(15, 1023, 1), 0x0001),               # the largest operand at a subnormal scale, read as 0
+]
+
+# segments of the clearing write swept across the end of a stream of clips,
+# and of it while int8 results that do not clip stream, each a set segment
+# and a stream; vpu_tb.sv's run_saturation holds the same numbers
+SWEEP_FIRST = 44
+SWEEP_POINTS = 32
+QUIET_FIRST = 76
+QUIET_POINTS = 4
+SATURATED = 4
+
+
+def saturation():
+    """The run test=saturation. The testbench plays these segments in order
+    with the ring accesses that vpu_tb.sv's run_saturation adds between them,
+    and the model follows its STATUS writes with write_status."""
+    run = Run("saturation", 20)
+    rng = run.rng
+    model = run.model
+    chosen = ChosenValues()
+    words = []
+    params = []
+
+    def group(y, scale, element):
+        values, param = chosen.group(rng, y, scale, element)
+        words.extend(pack(values, 8))
+        params.append(param)
+        return len(words) - 1
+
+    def plain_group(values, param):
+        words.extend(pack(values, 8))
+        params.append(param)
+        return len(words) - 1
+
+    def tile16(opcode, index, dst, dst_base, int8=1, imm=0, fmt=1, **fields):
+        return compute(opcode, 16, fmt=fmt, src=0, src_base=index, group=4, param_base=index,
+                       dst=dst, dst_base=dst_base, int8=int8, imm=imm, **fields)
+
+    def play(segment, status):
+        run.play(segment)
+        assert run.status & 0xF7 == status, f"{segment.name}: STATUS {run.status:#x}, meant {status:#x}"
+
+    for y, scale in CLIP_HIGH + CLIP_LOW:
+        assert clips(y, scale), (hex(y), hex(scale))
+    for y, scale in IN_RANGE:
+        assert not clips(y, scale), (hex(y), hex(scale))
+
+    # pair A and P0: groups of the values in range, then one clip a group, in
+    # every lane at each end, in an even group of eight (elements 0 to 7) and
+    # in an odd one (8 to 15)
+    in_range = [(group(y, scale, (3 * k) % 16), scale) for k, (y, scale) in enumerate(IN_RANGE)]
+    lane_clips = []
+    counts = [0, 0]
+    for sweep in range(2):
+        for lane in range(8):
+            for end in range(2):
+                odd = (lane + end + sweep) % 2
+                table = CLIP_LOW if end else CLIP_HIGH
+                y, scale = table[counts[end] % len(table)]
+                counts[end] += 1
+                lane_clips.append((group(y, scale, lane + 8 * odd), scale))
+    # rows for the other operations: a clip at each end to read from scratch,
+    # constant rows, a row of large values, and rows whose one element
+    # stands out
+    high_y, high_scale = CLIP_HIGH[2]
+    low_y, low_scale = CLIP_LOW[0]
+    high_row = group(high_y, high_scale, 5)
+    low_row = group(low_y, low_scale, 10)
+    eights = plain_group([8] * 16, BF16_ONE)
+    tens = plain_group([10] * 16, BF16_ONE)
+    large = plain_group([rng.randint(90, 127) for _ in range(16)], BF16_ONE)
+    one = plain_group([1 if e == 13 else 0 for e in range(16)], BF16_ONE)
+    peak = plain_group([-10 if e == 2 else rng.randint(-3, 3) for e in range(16)], BF16_ONE)
+    spike = plain_group([20 if e == 6 else 0 for e in range(16)], BF16_ONE)
+    assert len(words) <= 256
+
+    # pair B and P1: a row of 512 values of magnitude 40 to 127, each of
+    # which clips at a requantizer scale of 4 and none at 1/2
+    stream = [rng.choice((-1, 1)) * rng.randint(40, 127) for _ in range(512)]
+
+    def stream_op(scale):
+        return compute(vm.OP_DEQUANT, 512, fmt=0, src=1, src_base=0, group=9, param_base=0, dst=2,
+                       dst_base=0, int8=1, imm=scale)
+
+    for x in stream:
+        assert clips(arith.f19_to_fmt(arith.dequant(x, 0, BF16_ONE, 1), 1), bf16(2))
+        assert not clips(arith.f19_to_fmt(arith.dequant(x, 0, BF16_ONE, 1), 1), bf16(-1))
+
+    # s00: every value in range, each in another lane: the bit stays 0
+    segment = run.segment()
+    segment.load_pair(0, 0, words)
+    segment.load_params(0, 0, params, rng)
+    segment.load_pair(1, 0, pack(stream, 8))
+    segment.load_params(1, 0, [BF16_ONE], rng)
+    for k, (index, scale) in enumerate(in_range):
+        segment.op(tile16(vm.OP_DEQUANT, index, 2, k, imm=scale))
+    segment.drain(0, 0, len(in_range))
+    segment.mask = CHECK_STATUS | CHECK_OPS_DONE
+    play(segment, 0)
+
+    # s01 to s32: one clip each, at each end in every lane, even and odd groups
+    for k, (index, scale) in enumerate(lane_clips):
+        segment = run.segment()
+        segment.op(tile16(vm.OP_DEQUANT, index, 2 + k % 2, 100 + k, imm=scale))
+        segment.drain(k % 2, 100 + k, 1)
+        segment.mask = CHECK_STATUS
+        play(segment, SATURATED)
+
+    # s33: passes that write scratch, passes that write nothing and int8 0
+    # stores, whose values would clip at the operation's imm: the bit stays 0.
+    # The softmax's pass 1 writes 8 and pass 2 writes 1 to scratch, pass 3
+    # stores 64 at a scale of 1024; the normalizations' pass 1 passes 10
+    # through, and pass 2 stores 64
+    segment = run.segment()
+    segment.op(softmax(0, eights, eights, 2, 150, 0, n=16, group=4, scale=bf16(10)))
+    segment.op(tile16(vm.OP_NORM_SUM, tens, 3, 151, imm=bf16(10), fmt=0))
+    segment.op(tile16(vm.OP_NORM_MAX, tens, 2, 152, imm=bf16(6), fmt=0))
+    segment.op(tile16(vm.OP_DEQUANT, large, 3, 160, int8=0, imm=bf16(12), fmt=0))
+    segment.op(tile16(vm.OP_DEQUANT, large, 1, 20, int8=0, imm=bf16(12), fmt=0))
+    segment.op(compute(vm.OP_ELTWISE, 16, fmt=0, src=3, src_base=20, dst=3, dst_base=162, func=1,
+                       imm=bf16(12)))
+    segment.op(tile16(vm.OP_NORM_MAX, large, 2, 154, int8=0, imm=bf16(12), fmt=0))
+    # the clipping rows to scratch in FP16, at their clipping scales
+    segment.op(tile16(vm.OP_DEQUANT, high_row, 0, 200, int8=0, imm=high_scale))
+    segment.op(tile16(vm.OP_DEQUANT, low_row, 0, 202, int8=0, imm=low_scale))
+    segment.drain(0, 150, 1)
+    segment.drain(0, 152, 1)
+    segment.drain(0, 154, 2)
+    segment.drain(1, 151, 1)
+    segment.drain(1, 160, 4)
+    for x, scale in ((8, bf16(10)), (1, bf16(10)), (10, bf16(6)), (90, bf16(12))):
+        assert clips(arith.f19_to_fmt(arith.dequant(x, 0, BF16_ONE, 1), 1), scale)
+    play(segment, 0)
+
+    # s34 to s38: each operation that stores int8 results sets the bit on a clip
+    for op in (
+        compute(vm.OP_REQUANT, 16, fmt=1, src=2, src_base=200, dst=2, dst_base=170, int8=1, imm=high_scale),
+        compute(vm.OP_DEQUANT, 16, fmt=1, src=2, src_base=202, dst=3, dst_base=171, int8=1, imm=low_scale),
+        tile16(vm.OP_NORM_SUM, one, 2, 172, imm=bf16(7, 72), fmt=0),
+        tile16(vm.OP_NORM_MAX, peak, 3, 173, imm=bf16(7, 72), fmt=0),
+        softmax(0, spike, spike, 2, 174, 1, n=16, group=4, scale=bf16(7, 72)),
+    ):
+        segment = run.segment()
+        segment.op(op)
+        dst = vm.Op(op).dst - 2
+        segment.drain(dst, vm.Op(op).dst_base, 1)
+        play(segment, SATURATED)
+
+    # s39: dropped operations whose values would clip: the bit stays 0
+    index, scale = lane_clips[0]
+    segment = run.segment()
+    segment.op(tile16(vm.OP_DEQUANT, index, 0, 210, imm=scale))
+    segment.op(compute(vm.OP_REQUANT, 512, fmt=1, src=2, src_base=200, dst=2, dst_base=250, int8=1,
+                       imm=high_scale))
+    segment.op(softmax(0, spike, spike, 1, 0, 2, n=16, group=4, scale=bf16(7, 72)))
+    segment.op(tile16(vm.OP_ELTWISE, index, 2, 211, imm=scale))
+    segment.op((0xB << 60) | (tile16(vm.OP_DEQUANT, index, 2, 212, imm=scale) & ((1 << 60) - 1)))
+    segment.mask = CHECK_STATUS | CHECK_OPS_DONE
+    play(segment, (vm.ERR_FIELD << 4) | 2)
+
+    # s40: the bit left set; the testbench writes 1 to bit 1 alone, then 1 to
+    # every bit but 2, each of which leaves it, then 1 to bit 2
+    segment = run.segment()
+    index, scale = lane_clips[1]
+    segment.op(tile16(vm.OP_DEQUANT, index, 2, 180, imm=scale))
+    segment.mask = CHECK_STATUS
+    segment.keep_saturated = True
+    play(segment, SATURATED)
+    model.write_status(0x0000_0002)
+    model.write_status(0xFFFF_FFFB)
+    assert model.status == SATURATED
+    model.write_status(0x0000_0004)
+    assert model.status == 0
+
+    # s41 and s42: an error and the bit, each cleared alone
+    for order in range(2):
+        segment = run.segment()
+        index, scale = lane_clips[2 + order]
+        if order == 0:
+            segment.op(0x9000_0000_0000_0000)
+            segment.op(tile16(vm.OP_DEQUANT, index, 3, 181, imm=scale))
+        else:
+            segment.op(tile16(vm.OP_DEQUANT, index, 3, 182, imm=scale))
+            segment.op(tile16(vm.OP_DEQUANT, index, 0, 182, imm=scale))
+        segment.mask = CHECK_STATUS
+        segment.keep_error = True
+        segment.keep_saturated = True
+        code = vm.ERR_OPCODE if order == 0 else vm.ERR_FIELD
+        play(segment, (code << 4) | SATURATED | 2)
+        if order == 0:
+            model.write_status(0x0000_0002)
+            assert model.status == SATURATED
+            model.write_status(0x0000_0004)
+        else:
+            model.write_status(0x0000_0004)
+            assert model.status == (code << 4) | 2
+            model.write_status(0x0000_0002)
+        assert model.status == 0
+
+    # s43: the bit left set through ring resets, and through a clearing write
+    # that a ring reset cuts while the frame comes in
+    segment = run.segment()
+    index, scale = lane_clips[4]
+    segment.op(tile16(vm.OP_DEQUANT, index, 2, 183, imm=scale))
+    segment.mask = CHECK_STATUS
+    segment.keep_saturated = True
+    play(segment, SATURATED)
+    model.write_status(0x0000_0004)
+
+    # the clearing write swept across the end of a stream of 64 groups that
+    # all clip; the testbench judges the bit of each point
+    assert run.count == SWEEP_FIRST
+    for _ in range(SWEEP_POINTS):
+        segment = run.segment()
+        segment.op(stream_op(bf16(2)))
+        segment.mask = 0
+        run.play(segment)
+    model.clear_saturated()
+
+    # the clearing write while int8 results that do not clip stream, after
+    # a clip that set the bit
+    assert run.count == QUIET_FIRST
+    for point in range(QUIET_POINTS):
+        segment = run.segment()
+        index, scale = lane_clips[5 + point]
+        segment.op(tile16(vm.OP_DEQUANT, index, 3, 184 + point, imm=scale))
+        segment.mask = CHECK_STATUS
+        segment.keep_saturated = True
+        play(segment, SATURATED)
+        model.write_status(0x0000_0004)
+        segment = run.segment()
+        segment.op(stream_op(bf16(-1)))
+        segment.mask = CHECK_STATUS | CHECK_OPS_DONE
+        play(segment, 0)
+
+    # a clip, then softmax rows that clip, which rst_n cuts: the testbench
+    # reads the bit while they run, then STATUS in the first ring cycle
+    # after the reset
+    segment = run.segment()
+    assert segment.name == "s84"
+    tile_row(segment, rng, 0, 0, 0, 512, 0, 6, exponents=(-8, -6))
+    segment.op(compute(vm.OP_DEQUANT, 16, fmt=0, src=0, src_base=0, group=6, param_base=0, dst=2,
+                       dst_base=0, int8=1, imm=bf16(12)))
+    for r in range(4):
+        segment.op(softmax(0, 0, 0, 3 - r % 2, 32 * (r // 2), r))
+    segment.drain(1, 0, 32)
+    segment.drain(0, 0, 32)
+    segment.mask = 0
+    first = copy.deepcopy(model)
+    first.run(segment.ops[:3], segment.beats)
+    assert first.saturated
+    run.play(segment)
+    model.reset()
+
+    # after the reset, a clip sets the bit again
+    segment = run.segment()
+    index, scale = lane_clips[9]
+    segment.load_pair(0, 0, words[index:index + 1])
+    segment.load_params(0, 0, params[index:index + 1], rng)
+    segment.op(tile16(vm.OP_DEQUANT, 0, 2, 0, imm=scale))
+    segment.drain(0, 0, 1)
+    play(segment, SATURATED)
+
+    # rows of the cases below, in pair A and P0 from word 16
+    late_words = []
+    late_params = []
+
+    def late_group(values, param):
+        late_words.extend(pack(values, 8))
+        late_params.append(param)
+        return 16 + len(late_words) - 1
+
+    even_y, even_scale = CLIP_HIGH[3]
+    odd_y, odd_scale = CLIP_LOW[2]
+    error_y, error_scale = CLIP_HIGH[5]
+    even_clip = late_group(*chosen.group(rng, even_y, even_scale, 7))
+    odd_clip = late_group(*chosen.group(rng, odd_y, odd_scale, 8))
+    error_clip = late_group(*chosen.group(rng, error_y, error_scale, 3))
+    row_values = [rng.randint(0, 8) for _ in range(16)]
+    row_values[4] = 8
+    softmax_row = late_group(row_values, BF16_ONE)
+    norm_row = late_group([100 if e == 11 else rng.randint(0, 3) for e in range(16)], bf16(1))
+
+    # s86 and s87: a clip only in the even group of a word, then only in the
+    # odd group, which the testbench plays at throttle 1
+    segment = run.segment()
+    assert segment.name == "s86"
+    segment.load_pair(0, 16, late_words)
+    segment.load_params(0, 16, late_params, rng)
+    segment.op(tile16(vm.OP_DEQUANT, even_clip, 2, 0, imm=even_scale))
+    segment.drain(0, 0, 1)
+    play(segment, SATURATED)
+    segment = run.segment()
+    segment.op(tile16(vm.OP_DEQUANT, odd_clip, 3, 0, imm=odd_scale))
+    segment.drain(1, 0, 1)
+    play(segment, SATURATED)
+
+    # s88: a softmax at scale 64 of values up to 8, whose pass 1 would clip,
+    # while e and the stored results, at most 1 before the scale, do not
+    segment = run.segment()
+    segment.op(softmax(0, softmax_row, softmax_row, 2, 8, 0, n=16, group=4, scale=bf16(6)))
+    segment.drain(0, 8, 1)
+    assert clips(arith.f19_to_fmt(arith.dequant(8, 0, BF16_ONE, 1), 1), bf16(6))
+    assert not clips(fp16(0), bf16(6))
+    play(segment, 0)
+
+    # s89: a NORM_SUM at scale 1 whose pass 1 passes 200 (100 at a tile scale
+    # of 2) through, while the stored results lie below 1
+    segment = run.segment()
+    segment.op(tile16(vm.OP_NORM_SUM, norm_row, 3, 8, imm=BF16_ONE, fmt=0))
+    segment.drain(1, 8, 1)
+    assert clips(arith.f19_to_fmt(arith.dequant(100, 0, bf16(1), 1), 1), BF16_ONE)
+    play(segment, 0)
+
+    # s90: an error of code 1 and the bit, both left set; the testbench
+    # writes 1 to bit 2, which keeps the error and its code, then to both
+    segment = run.segment()
+    segment.op(0x9000_0000_0000_0000)
+    segment.op(tile16(vm.OP_DEQUANT, error_clip, 2, 16, imm=error_scale))
+    segment.drain(0, 16, 1)
+    segment.mask = CHECK_STATUS | CHECK_OPS_DONE
+    segment.keep_error = True
+    segment.keep_saturated = True
+    play(segment, (vm.ERR_OPCODE << 4) | SATURATED | 2)
+    model.write_status(0x0000_0004)
+    assert model.status == 0x12
+    model.write_status(0x0000_0006)
+    assert model.status == 0
+    return run.count
+
+
 def main():
     for generate in (workload, formats, eltwise, stalls, core_reset, ring_reset, registers,
-                     illegal, shift):
+                     illegal, shift, saturation):
         generate()
     return 0
 
--- a/model/vpu_arith.py
+++ b/model/vpu_arith.py
@@ -371,7 +371,9 @@
 
 
 def requant(y, scale):
-    """saturate_int8(round_half_even(y * scale)) as a signed integer."""
+    """(saturate_int8(round_half_even(y * scale)) as a signed integer, clipped),
+    where clipped tells whether the rounded value lay outside -128 to 127, so
+    that the result was saturated: the saturation flag of STATUS bit 2."""
     sign, magnitude, k = exact_mul(decode(y, F19), decode(scale, BF16))
     if k >= 0:
         integer = magnitude << k
@@ -382,7 +384,7 @@
         if remainder > half or (remainder == half and integer & 1):
             integer += 1
     value = -integer if sign else integer
-    return max(-128, min(127, value))
+    return max(-128, min(127, value)), not -128 <= value <= 127
 
 
 # error of the approximations against math.exp and 1/x
@@ -484,14 +486,25 @@
     ("tree max", lambda: tree_max([0xC000, 0x3F80, 0xC040], FMT_BF16), 0x1FC00),
     ("tree abs max", lambda: tree_max([0xC000, 0x3F80, 0xC040], FMT_BF16, True), 0x20200),
     ("row sum partials", lambda: row_sum([0x4B800000, 0x3F800000, 0x3F800000, 0x3F800000]), 0x4B800001),
-    ("requant tie down", lambda: requant(0x20100, 0x3F80), 2),
-    ("requant tie up", lambda: requant(0x20300, 0x3F80), 4),
-    ("requant negative tie", lambda: requant(0x60100, 0x3F80), -2),
-    ("requant saturates", lambda: requant(0x21A40, 0x3F80), 127),
-    ("requant negative saturates", lambda: requant(0x61A40, 0x3F80), -128),
-    ("requant 127.5", lambda: requant(0x217F8, 0x3F80), 127),
-    ("requant -128.5", lambda: requant(0x61808, 0x3F80), -128),
-    ("requant small", lambda: requant(0x1F800, 0x3F80), 0),
+    ("requant tie down", lambda: requant(0x20100, 0x3F80)[0], 2),
+    ("requant tie up", lambda: requant(0x20300, 0x3F80)[0], 4),
+    ("requant negative tie", lambda: requant(0x60100, 0x3F80)[0], -2),
+    ("requant saturates", lambda: requant(0x21A40, 0x3F80)[0], 127),
+    ("requant negative saturates", lambda: requant(0x61A40, 0x3F80)[0], -128),
+    ("requant 127.5", lambda: requant(0x217F8, 0x3F80)[0], 127),
+    ("requant -128.5", lambda: requant(0x61808, 0x3F80)[0], -128),
+    ("requant small", lambda: requant(0x1F800, 0x3F80)[0], 0),
+    # the saturation flag: the rounded value outside -128 to 127
+    ("clip 127.4375", lambda: requant(0x217F7, 0x3F80)[1], 0),
+    ("clip 127.5 rounds to 128", lambda: requant(0x217F8, 0x3F80)[1], 1),
+    ("clip 128", lambda: requant(0x21800, 0x3F80)[1], 1),
+    ("clip -128", lambda: requant(0x61800, 0x3F80)[1], 0),
+    ("clip -128.5 rounds to -128", lambda: requant(0x61804, 0x3F80)[1], 0),
+    ("clip -128.625", lambda: requant(0x61805, 0x3F80)[1], 1),
+    ("clip -127.5 rounds to -128", lambda: requant(0x617F8, 0x3F80)[1], 0),
+    ("clip zero operand", lambda: requant(0x00000, 0x7F80)[1], 0),
+    ("clip zero scale", lambda: requant(0x3FBFF, 0x0000)[1], 0),
+    ("clip largest", lambda: requant(0x7FFFF, 0xFFFF)[1], 1),
 ]
 
 
--- a/model/vpu_model.py
+++ b/model/vpu_model.py
@@ -13,7 +13,8 @@
     import vpu_arith as arith
 
 LANES = 8
-ID_VALUE = 0x4A56_0100 | LANES
+# version 0x02 from release 1.1
+ID_VALUE = 0x4A56_0200 | LANES
 
 OP_NOP = 0
 OP_LOAD = 1
@@ -142,6 +143,7 @@
         self.control = 0x0000_0001
         self.error = 0
         self.error_code = 0
+        self.saturated = 0
         self.ops_done = 0
         self.scratch_register = 0
         self.row_max = 0
@@ -150,7 +152,7 @@
     @property
     def status(self):
         # busy is 0: the model is read only when every operation has finished
-        return (self.error_code << 4) | (self.error << 1)
+        return (self.error_code << 4) | (self.saturated << 2) | (self.error << 1)
 
     def registers(self):
         return {
@@ -168,6 +170,20 @@
         self.error = 0
         self.error_code = 0
 
+    def clear_saturated(self):
+        """A write of 1 to STATUS bit 2."""
+        self.saturated = 0
+
+    def write_status(self, value):
+        """A ring write of STATUS: bits 1 and 2 are cleared by writing 1, each
+        alone. Operations run one at a time here, so a write falls between
+        two of them; a clip in the same cycle as the write, which leaves the
+        bit set, is the testbench's to time and to check."""
+        if value & 2:
+            self.clear_error()
+        if value & 4:
+            self.clear_saturated()
+
     def flag(self, code):
         if not self.error:
             self.error = 1
@@ -359,7 +375,13 @@
 
     def store_result(self, op, y19, yfmt):
         if op.int8:
-            self.store_int8(op.dst, op.dst_base, [arith.requant(y, op.imm) for y in y19])
+            results = [arith.requant(y, op.imm) for y in y19]
+            # STATUS saturated: an int8 result stored in an output bank whose
+            # rounded value lay outside -128 to 127. Only this store counts;
+            # values written to scratch and the passes before it never do
+            if any(clipped for _, clipped in results):
+                self.saturated = 1
+            self.store_int8(op.dst, op.dst_base, [q for q, _ in results])
         else:
             self.store_fmt(op.dst, op.dst_base, yfmt)
 
