"""Bit-exact arithmetic of Jihlava-VPU, as given in the Arithmetic document.

Values travel as bit patterns (int). Exact intermediate results are dyadic
rationals held as (sign, magnitude, k), meaning (-1)**sign * magnitude * 2**k.
"""

import math
import sys
from fractions import Fraction

F19 = "f19"
BF16 = "bf16"
FP16 = "fp16"
FP32 = "fp32"

FMT_BF16 = 0
FMT_FP16 = 1

LANE_PASS = 0
LANE_ADD = 1
LANE_MUL = 2
LANE_MAX = 3
LANE_EXP = 4
LANE_RECIP = 5
LANE_SUBEXP = 6

# exponent bits, fraction bits, bias
FORMATS = {
    F19: (8, 10, 127),
    BF16: (8, 7, 127),
    FP16: (5, 10, 15),
    FP32: (8, 23, 127),
}

F19_MAX = (254 << 10) | 0x3FF
F19_ONE = 127 << 10

# exact value above the range of every format, used for saturation
OVERFLOW = (0, 1, 200)
ZERO = (0, 0, 0)


def kind_of(fmt):
    return FP16 if fmt == FMT_FP16 else BF16


# decode and round


def decode(bits, kind):
    ebits, fbits, bias = FORMATS[kind]
    sign = (bits >> (ebits + fbits)) & 1
    exponent = (bits >> fbits) & ((1 << ebits) - 1)
    fraction = bits & ((1 << fbits) - 1)
    if exponent == 0:
        return ZERO
    if exponent == (1 << ebits) - 1:
        exponent -= 1
        fraction = (1 << fbits) - 1
    return (sign, (1 << fbits) | fraction, exponent - bias - fbits)


def round_to(value, kind):
    """Round an exact value to kind: nearest even, then flush and saturate."""
    sign, magnitude, k = value
    ebits, fbits, bias = FORMATS[kind]
    if magnitude == 0:
        return 0
    precision = fbits + 1
    shift = magnitude.bit_length() - precision
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand >> precision:
            significand >>= 1
            shift += 1
    else:
        significand = magnitude << -shift
    biased = shift + k + fbits + bias
    if biased < 1:
        return 0
    if biased > (1 << ebits) - 2:
        biased = (1 << ebits) - 2
        significand = (1 << precision) - 1
    return (sign << (ebits + fbits)) | (biased << fbits) | (significand & ((1 << fbits) - 1))


def to_fraction(bits, kind):
    sign, magnitude, k = decode(bits, kind)
    return (-1) ** sign * Fraction(magnitude) * Fraction(2) ** k


def exact_add(a, b):
    sign_a, mag_a, k_a = a
    sign_b, mag_b, k_b = b
    k = min(k_a, k_b)
    value_a = mag_a << (k_a - k)
    value_b = mag_b << (k_b - k)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return ZERO
    return (1 if total < 0 else 0, abs(total), k)


def exact_mul(a, b):
    if a[1] == 0 or b[1] == 0:
        return ZERO
    return (a[0] ^ b[0], a[1] * b[1], a[2] + b[2])


def negate(value):
    if value[1] == 0:
        return ZERO
    return (value[0] ^ 1, value[1], value[2])


# conversions


def bf16_to_f19(v):
    return round_to(decode(v, BF16), F19)


def fp16_to_f19(v):
    return round_to(decode(v, FP16), F19)


def fmt_to_f19(v, fmt):
    return round_to(decode(v, kind_of(fmt)), F19)


def f19_to_fmt(x, fmt):
    return round_to(decode(x, F19), kind_of(fmt))


def fmt_to_fp32(v, fmt):
    return round_to(decode(v, kind_of(fmt)), FP32)


def fp32_to_f19(v):
    return round_to(decode(v, FP32), F19)


# dequantization


def dequant_value(q, zero_point, scale):
    """(q - zp) * scale, exact; q and zp are signed integers."""
    difference = q - zero_point
    step = (1 if difference < 0 else 0, abs(difference), 0)
    return exact_mul(step, decode(scale, BF16))


def dequant_fmt(q, zero_point, scale, fmt):
    return round_to(dequant_value(q, zero_point, scale), kind_of(fmt))


def dequant(q, zero_point, scale, fmt):
    """Dequantized element as F19: rounded once to fmt, then widened."""
    return fmt_to_f19(dequant_fmt(q, zero_point, scale, fmt), fmt)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# lane arithmetic in F19


def f19_abs(x):
    if decode(x, F19)[1] == 0:
        return 0
    return x & ~(1 << 18) & 0x7FFFF


def f19_less(a, b):
    return to_fraction(a, F19) < to_fraction(b, F19)


def f19_max(a, b):
    a = round_to(decode(a, F19), F19)
    b = round_to(decode(b, F19), F19)
    return b if f19_less(a, b) else a


def f19_add(a, b):
    return round_to(exact_add(decode(a, F19), decode(b, F19)), F19)


def f19_sub(a, b):
    return round_to(exact_add(decode(a, F19), negate(decode(b, F19))), F19)


def f19_mul(a, b):
    return round_to(exact_mul(decode(a, F19), decode(b, F19)), F19)


# exponent: exp(x) = 2^(x log2 e)
EXP_LOG2E = 1512775
EXP_LOG2E_BITS = 20
EXP_FRACTION_BITS = 18
EXP_SEGMENT_BITS = 5
EXP_TABLE_BITS = 16


def _nearest_root(power, degree):
    """Nearest integer to 2**(power/degree), by integer arithmetic."""
    low = 1 << (power // degree)
    high = low * 2
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** degree <= 1 << power:
            low = middle
        else:
            high = middle
    # low^d <= 2^p < (low+1)^d; compare with (low + 1/2)^d
    if (2 * low + 1) ** degree <= 1 << (power + degree):
        return low + 1
    return low


def _exp_table():
    segments = 1 << EXP_SEGMENT_BITS
    base = [_nearest_root(EXP_TABLE_BITS * segments + i, segments) for i in range(segments + 1)]
    slope = [base[i + 1] - base[i] for i in range(segments)]
    return base[:segments], slope


EXP_BASE, EXP_SLOPE = _exp_table()


def exp_value(x):
    """Exact value of the exponent approximation of F19 x."""
    sign, magnitude, _ = decode(x, F19)
    if magnitude == 0:
        return (0, 1, 0)
    exponent = (x >> 10) & 0xFF
    if exponent == 255:
        exponent = 254
    if exponent >= 134:
        return ZERO if sign else OVERFLOW
    product = magnitude * EXP_LOG2E
    fixed = product >> (139 - exponent)
    if sign:
        fixed = -fixed
    integer = fixed >> EXP_FRACTION_BITS
    fraction = fixed & ((1 << EXP_FRACTION_BITS) - 1)
    remainder_bits = EXP_FRACTION_BITS - EXP_SEGMENT_BITS
    index = fraction >> remainder_bits
    remainder = fraction & ((1 << remainder_bits) - 1)
    mantissa = EXP_BASE[index] + ((EXP_SLOPE[index] * remainder) >> remainder_bits)
    return (0, mantissa, integer - EXP_TABLE_BITS)


def f19_exp(x):
    return round_to(exp_value(x), F19)


# reciprocal: table of 1/(1+f) on 64 segments, linear interpolation
RECIP_SEGMENT_BITS = 6
RECIP_TABLE_BITS = 17


def _recip_table():
    segments = 1 << RECIP_SEGMENT_BITS
    numerator = 1 << (RECIP_TABLE_BITS + RECIP_SEGMENT_BITS)
    base = [(2 * numerator + segments + i) // (2 * (segments + i)) for i in range(segments + 1)]
    step = [base[i] - base[i + 1] for i in range(segments)]
    return base[:segments], step


RECIP_BASE, RECIP_STEP = _recip_table()


def recip_value(x):
    """Exact value of the reciprocal approximation of F19 x."""
    sign, magnitude, _ = decode(x, F19)
    if magnitude == 0:
        return OVERFLOW
    exponent = (x >> 10) & 0xFF
    fraction = magnitude & 0x3FF
    if exponent == 255:
        exponent = 254
    remainder_bits = 10 - RECIP_SEGMENT_BITS
    index = fraction >> remainder_bits
    remainder = fraction & ((1 << remainder_bits) - 1)
    mantissa = RECIP_BASE[index] - ((RECIP_STEP[index] * remainder) >> remainder_bits)
    return (sign, mantissa, -RECIP_TABLE_BITS - (exponent - 127))


def f19_recip(x):
    return round_to(recip_value(x), F19)


def lane_value(func, x, b):
    """Exact result of one lane operation, before rounding."""
    if func == LANE_ADD:
        return exact_add(decode(x, F19), decode(b, F19))
    if func == LANE_MUL:
        return exact_mul(decode(x, F19), decode(b, F19))
    if func == LANE_MAX:
        return decode(f19_max(x, b), F19)
    if func == LANE_EXP:
        return exp_value(x)
    if func == LANE_RECIP:
        return recip_value(x)
    if func == LANE_SUBEXP:
        return exp_value(f19_sub(x, b))
    return decode(x, F19)


def lane(func, fmt, x, b):
    """Lane result: (y as F19, y rounded to fmt), both rounded once from the same value."""
    value = lane_value(func, x, b)
    return round_to(value, F19), round_to(value, kind_of(fmt))


# FP32 sums and maxima


def fp32_add(a, b):
    return round_to(exact_add(decode(a, FP32), decode(b, FP32)), FP32)


def tree_sum(values, fmt):
    """Pairwise FP32 sum of the lanes' fmt values, padded with +0 to a power of two."""
    level = [fmt_to_fp32(v, fmt) for v in values]
    while len(level) & (len(level) - 1):
        level.append(0)
    while len(level) > 1:
        level = [fp32_add(level[i], level[i + 1]) for i in range(0, len(level), 2)]
    return level[0]


def tree_max(values, fmt, abs_max=False):
    """Largest lane value (or magnitude) as F19."""
    best = None
    for v in values:
        x = fmt_to_f19(v, fmt)
        if abs_max:
            x = f19_abs(x)
        best = x if best is None else f19_max(best, x)
    return best


def row_sum(group_sums):
    """Two partial sums, even and odd accepted groups, then P_even + P_odd."""
    partial = [0, 0]
    for index, value in enumerate(group_sums):
        partial[index & 1] = fp32_add(partial[index & 1], value)
    return fp32_add(partial[0], partial[1])


def row_max(group_maxima):
    best = group_maxima[0]
    for value in group_maxima[1:]:
        best = f19_max(best, value)
    return best


def sum_recip(row_sum_bits):
    """Broadcast value after a sum pass."""
    return f19_recip(fp32_to_f19(row_sum_bits))


# requantizer


def requant(y, scale):
    """saturate_int8(round_half_even(y * scale)) as a signed integer."""
    sign, magnitude, k = exact_mul(decode(y, F19), decode(scale, BF16))
    if k >= 0:
        integer = magnitude << k
    else:
        integer = magnitude >> -k
        remainder = magnitude & ((1 << -k) - 1)
        half = 1 << (-k - 1)
        if remainder > half or (remainder == half and integer & 1):
            integer += 1
    value = -integer if sign else integer
    return max(-128, min(127, value))


# error of the approximations against math.exp and 1/x


def _ulp_error(approx_bits, exact):
    approx = float(to_fraction(approx_bits, F19))
    ulp = 2.0 ** (math.floor(math.log2(abs(exact))) - 10)
    return abs(approx - exact) / ulp


def measure(function, reference):
    """Sweep every F19 input; return the worst error in F19 ulps and range faults."""
    worst = 0.0
    worst_input = None
    faults = []
    tiny = 2.0 ** -126
    largest = float(to_fraction(F19_MAX, F19))
    for x in range(1 << 19):
        if 0 < (x >> 10) & 0xFF < 255 or x == 0:
            value = float(to_fraction(x, F19))
            exact = reference(value)
            result = function(x)
            if exact is None or abs(exact) > largest:
                if result & 0x3FFFF != F19_MAX:
                    faults.append(x)
            elif abs(exact) < tiny:
                if result != 0:
                    faults.append(x)
            else:
                error = _ulp_error(result, exact)
                if error > worst:
                    worst = error
                    worst_input = x
    return worst, worst_input, faults


def _exp_reference(value):
    if value > 709.0:
        return None
    return math.exp(value)


def _recip_reference(value):
    if value == 0.0:
        return None
    return 1.0 / value


# self-test

EXP_BOUND_ULP = 0.63
RECIP_BOUND_ULP = 0.62

KNOWN = [
    ("bf16 one", lambda: bf16_to_f19(0x3F80), 0x1FC00),
    ("fp16 one", lambda: fp16_to_f19(0x3C00), 0x1FC00),
    ("fp16 largest", lambda: fp16_to_f19(0x7BFF), (142 << 10) | 0x3FF),
    ("fp16 infinity", lambda: fp16_to_f19(0xFC00), (1 << 18) | (142 << 10) | 0x3FF),
    ("bf16 nan", lambda: bf16_to_f19(0x7FC1), (254 << 10) | (0x7F << 3)),
    ("bf16 subnormal", lambda: bf16_to_f19(0x0001), 0),
    ("bf16 minus zero", lambda: bf16_to_f19(0x8000), 0),
    ("bf16 tie down", lambda: f19_to_fmt(0x1FC04, FMT_BF16), 0x3F80),
    ("bf16 tie up", lambda: f19_to_fmt(0x1FC0C, FMT_BF16), 0x3F82),
    ("bf16 above tie", lambda: f19_to_fmt(0x1FC05, FMT_BF16), 0x3F81),
    ("fp16 overflow", lambda: f19_to_fmt(0x23BFF, FMT_FP16), 0x7BFF),
    ("fp16 underflow", lambda: f19_to_fmt(0x1C3FF, FMT_FP16), 0),
    ("fp16 smallest", lambda: f19_to_fmt(113 << 10, FMT_FP16), 0x0400),
    ("add cancels", lambda: f19_add(0x1FC00, 0x5FC00), 0),
    ("sub", lambda: f19_sub(0x20000, 0x1FC00), 0x1FC00),
    ("add tie", lambda: f19_add(0x1FC01, (116 << 10)), 0x1FC02),
    ("add saturates", lambda: f19_add(F19_MAX, F19_MAX), F19_MAX),
    ("mul", lambda: f19_mul(0x20000, 0x20200), 0x20600),
    ("mul underflow", lambda: f19_mul(1 << 10, 1 << 10), 0),
    ("mul negative zero", lambda: f19_mul(0x5FC00, 0), 0),
    ("max", lambda: f19_max(0x5FC00, 0), 0),
    ("max negative", lambda: f19_max(0x5FC00, 0x60000), 0x5FC00),
    ("dequant", lambda: dequant(5, -3, 0x3F00, FMT_BF16), 0x20400),
    ("dequant rounds", lambda: dequant_fmt(127, -128, 0x3F81, FMT_BF16), 0x4380),
    ("dequant fp16 saturates", lambda: dequant_fmt(127, -128, 0x4780, FMT_FP16), 0x7BFF),
    ("exp zero", lambda: f19_exp(0), 0x1FC00),
    ("exp one", lambda: f19_exp(0x1FC00), 0x20170),
    ("exp minus one", lambda: f19_exp(0x5FC00), 0x1F5E3),
    ("exp overflow", lambda: f19_exp((133 << 10) | 0x200), F19_MAX),
    ("exp underflow", lambda: f19_exp((1 << 18) | (133 << 10) | 0x200), 0),
    ("recip zero", lambda: f19_recip(0), F19_MAX),
    ("recip two", lambda: f19_recip(0x20000), 0x1F800),
    ("recip minus four", lambda: f19_recip(0x60400), 0x5F400),
    ("recip three", lambda: f19_recip(0x20200), 0x1F555),
    ("recip largest", lambda: f19_recip(F19_MAX), 0),
    ("recip smallest", lambda: f19_recip(1 << 10), (253 << 10)),
    ("fp32 tie even", lambda: fp32_add(0x3F800000, 0x33800000), 0x3F800000),
    ("fp32 tie odd", lambda: fp32_add(0x3F800001, 0x33800000), 0x3F800002),
    ("fp32 saturates", lambda: fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F7FFFFF),
    ("fp32 to f19 tie", lambda: fp32_to_f19(0x3F801000), 0x1FC00),
    ("fp32 to f19 carry", lambda: fp32_to_f19(0x7F7FFFFF), F19_MAX),
    ("tree sum", lambda: tree_sum([0x3F80] * 8, FMT_BF16), 0x41000000),
    ("tree sum order", lambda: tree_sum([0x4B80, 0x3F80, 0xCB80, 0x3F80, 0, 0, 0, 0], FMT_BF16), 0x3F800000),
    ("tree max", lambda: tree_max([0xC000, 0x3F80, 0xC040], FMT_BF16), 0x1FC00),
    ("tree abs max", lambda: tree_max([0xC000, 0x3F80, 0xC040], FMT_BF16, True), 0x20200),
    ("row sum partials", lambda: row_sum([0x4B800000, 0x3F800000, 0x3F800000, 0x3F800000]), 0x4B800001),
    ("requant tie down", lambda: requant(0x20100, 0x3F80), 2),
    ("requant tie up", lambda: requant(0x20300, 0x3F80), 4),
    ("requant negative tie", lambda: requant(0x60100, 0x3F80), -2),
    ("requant saturates", lambda: requant(0x21A40, 0x3F80), 127),
    ("requant negative saturates", lambda: requant(0x61A40, 0x3F80), -128),
    ("requant 127.5", lambda: requant(0x217F8, 0x3F80), 127),
    ("requant -128.5", lambda: requant(0x61808, 0x3F80), -128),
    ("requant small", lambda: requant(0x1F800, 0x3F80), 0),
]


def self_test():
    misses = 0
    for name, compute, expected in KNOWN:
        got = compute()
        if got != expected:
            print(f"MISS {name}: got {got:#x}, expected {expected:#x}")
            misses += 1
    for name, function, reference, bound in (
        ("exp", f19_exp, _exp_reference, EXP_BOUND_ULP),
        ("recip", f19_recip, _recip_reference, RECIP_BOUND_ULP),
    ):
        worst, worst_input, faults = measure(function, reference)
        print(f"{name}: worst error {worst:.4f} ulp at input {worst_input:#07x}, range faults {len(faults)}")
        if worst > bound or faults:
            print(f"MISS {name}: bound {bound} ulp")
            misses += 1
    print(f"{len(KNOWN)} known values, {misses} misses")
    return misses


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
