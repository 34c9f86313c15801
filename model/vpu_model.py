"""Operation-level model of Jihlava-VPU, as given in the Interface document.

Operations run one at a time in the order received, which the Interface
document's bank ordering makes equal to what the unit gives. A word that no
operation has written since the last core reset reads as unknown, and an
operation that would use one raises Unknown, so a case can never depend on
the SRAM contents that a reset leaves behind.
"""

try:
    from . import vpu_arith as arith
except ImportError:
    import vpu_arith as arith

LANES = 8
ID_VALUE = 0x4A56_0100 | LANES

OP_NOP = 0
OP_LOAD = 1
OP_DRAIN = 2
OP_DEQUANT = 3
OP_SOFTMAX = 4
OP_NORM_SUM = 5
OP_NORM_MAX = 6
OP_ELTWISE = 7
OP_REQUANT = 8

ERR_OPCODE = 1
ERR_RANGE = 2
ERR_FIELD = 3

REG_ID = 0x00
REG_CONTROL = 0x01
REG_STATUS = 0x02
REG_OPS_DONE = 0x03
REG_SCRATCH = 0x04
REG_ROW_MAX = 0x05
REG_ROW_SUM = 0x06

# element-wise function field to lane function
ELTWISE_FUNC = {
    0: arith.LANE_ADD,
    1: arith.LANE_MUL,
    2: arith.LANE_MAX,
    3: arith.LANE_EXP,
    4: arith.LANE_RECIP,
}

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1


class Unknown(Exception):
    """A case reads a bank word that was never written."""


class Dropped(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


class Op:
    """The fields of one 64-bit operation word."""

    def __init__(self, word):
        self.word = word
        self.opcode = field(word, 63, 60)
        self.len = field(word, 59, 55)
        self.fmt = field(word, 54, 54)
        self.src = field(word, 53, 52)
        self.src_base = field(word, 51, 44)
        self.qfmt = field(word, 43, 43)
        self.group = field(word, 42, 39)
        self.param_base = field(word, 38, 31)
        self.dst = field(word, 30, 29)
        self.dst_base = field(word, 28, 21)
        self.int8 = field(word, 20, 20)
        self.func = field(word, 19, 17)
        self.operand = field(word, 16, 16)
        self.imm = field(word, 15, 0)
        self.slot = field(word, 17, 16)
        # load and drain
        self.target = self.src
        self.base = self.src_base
        self.count = field(word, 43, 36)

    @property
    def length(self):
        return 16 * (self.len + 1)

    @property
    def from_tile(self):
        return self.src < 2

    @property
    def second_bank(self):
        return (self.imm >> 8) & 1

    @property
    def second_base(self):
        return self.imm & 0xFF


def encode(opcode, **fields):
    """Operation word from named fields, in the Interface document's layout."""
    layout = {
        "len": (59, 55), "fmt": (54, 54), "src": (53, 52), "src_base": (51, 44),
        "qfmt": (43, 43), "group": (42, 39), "param_base": (38, 31), "dst": (30, 29),
        "dst_base": (28, 21), "int8": (20, 20), "func": (19, 17), "operand": (16, 16),
        "imm": (15, 0), "slot": (17, 16), "target": (53, 52), "base": (51, 44),
        "count": (43, 36),
    }
    word = opcode << 60
    for name, value in fields.items():
        high, low = layout[name]
        width = high - low + 1
        if value >> width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        word |= value << low
    return word


class Vpu:
    def __init__(self):
        self.tile = [[None] * 256 for _ in range(4)]
        self.param = [[None] * 256 for _ in range(2)]
        self.scratch = [[None] * 256 for _ in range(2)]
        self.output = [[None] * 256 for _ in range(2)]
        self.reset()

    # resets and registers

    def reset(self):
        """Core reset: registers to their reset values, every bank unknown."""
        for bank in self.tile + self.param + self.scratch + self.output:
            bank[:] = [None] * 256
        self.control = 0x0000_0001
        self.error = 0
        self.error_code = 0
        self.ops_done = 0
        self.scratch_register = 0
        self.row_max = 0
        self.row_sum = 0

    @property
    def status(self):
        # busy is 0: the model is read only when every operation has finished
        return (self.error_code << 4) | (self.error << 1)

    def registers(self):
        return {
            REG_ID: ID_VALUE,
            REG_CONTROL: self.control,
            REG_STATUS: self.status,
            REG_OPS_DONE: self.ops_done,
            REG_SCRATCH: self.scratch_register,
            REG_ROW_MAX: self.row_max,
            REG_ROW_SUM: self.row_sum,
        }

    def clear_error(self):
        """A write of 1 to STATUS bit 1."""
        self.error = 0
        self.error_code = 0

    def flag(self, code):
        if not self.error:
            self.error = 1
            self.error_code = code

    # running operations

    def run(self, words, beats):
        """Run operation words with the tile beats in order; return the result words."""
        beats = list(beats)
        results = []
        for word in words:
            results += self.step(word, beats)
        if beats:
            raise ValueError(f"{len(beats)} tile beats left over")
        return results

    def step(self, word, beats):
        op = Op(word)
        try:
            self.check(op)
        except Dropped as drop:
            self.flag(drop.code)
            self.ops_done = (self.ops_done + 1) & MASK32
            return []
        results = []
        if op.opcode == OP_LOAD:
            self.load(op, beats)
        elif op.opcode == OP_DRAIN:
            results = self.drain(op)
        elif op.opcode != OP_NOP:
            self.compute(op)
        self.ops_done = (self.ops_done + 1) & MASK32
        return results

    # checks

    def check(self, op):
        if op.opcode > OP_REQUANT:
            raise Dropped(ERR_OPCODE)
        if op.opcode == OP_NOP:
            return
        if op.opcode == OP_LOAD:
            last = op.base + op.count if op.target < 2 else op.base + 4 * op.count + 3
            if last > 255:
                raise Dropped(ERR_RANGE)
            return
        if op.opcode == OP_DRAIN:
            if op.dst < 2:
                raise Dropped(ERR_FIELD)
            if op.dst_base + op.count > 255:
                raise Dropped(ERR_RANGE)
            return
        self.check_compute(op)

    def check_compute(self, op):
        n = op.length
        second = op.opcode == OP_ELTWISE and op.operand == 1
        # banks as 0..3 for S0, S1, O0, O1; tile pairs have none
        src_bank = op.src - 2 if not op.from_tile else None
        dst_bank = op.dst
        if op.from_tile and not 4 <= op.group <= 9:
            raise Dropped(ERR_FIELD)
        if dst_bank == src_bank:
            raise Dropped(ERR_FIELD)
        if second and (op.second_bank == dst_bank or op.second_bank == src_bank):
            raise Dropped(ERR_FIELD)
        if op.int8 and op.dst < 2:
            raise Dropped(ERR_FIELD)
        if op.opcode == OP_ELTWISE and (op.func > 4 or op.int8):
            raise Dropped(ERR_FIELD)
        if op.opcode == OP_SOFTMAX and (not op.from_tile or op.dst < 2):
            raise Dropped(ERR_FIELD)
        if op.opcode == OP_REQUANT and not op.int8:
            raise Dropped(ERR_FIELD)

        if op.from_tile:
            per_word = 32 if op.qfmt else 16
            src_last = op.src_base + (n - 1) // per_word
            param_last = op.param_base + ((n - 1) >> op.group)
        else:
            src_last = op.src_base + (n - 1) // 8
            param_last = 0
        dst_last = op.dst_base + (n - 1) // (16 if op.int8 else 8)
        second_last = op.second_base + (n - 1) // 8 if second else 0
        if max(src_last, param_last, dst_last, second_last) > 255:
            raise Dropped(ERR_RANGE)

    # load and drain

    def load(self, op, beats):
        if len(beats) < op.count + 1:
            raise ValueError("not enough tile beats for a LOAD")
        for i in range(op.count + 1):
            beat = beats.pop(0)
            if op.target < 2:
                self.tile[2 * op.target][op.base + i] = beat & MASK64
                self.tile[2 * op.target + 1][op.base + i] = beat >> 64
            else:
                for j in range(4):
                    self.param[op.target - 2][op.base + 4 * i + j] = (beat >> (32 * j)) & MASK32

    def drain(self, op):
        bank = self.output[op.dst - 2]
        words = []
        for address in range(op.dst_base, op.dst_base + op.count + 1):
            if bank[address] is None:
                raise Unknown(f"DRAIN reads unwritten O{op.dst - 2} word {address}")
            words.append(bank[address])
        return words

    # element access

    def bank(self, code):
        """Scratch or output bank by destination code (0 S0, 1 S1, 2 O0, 3 O1)."""
        return self.scratch[code] if code < 2 else self.output[code - 2]

    def read_word(self, bank, address, name):
        word = bank[address]
        if word is None:
            raise Unknown(f"read of unwritten {name} word {address}")
        return word

    def tile_elements(self, op):
        """Source row from a tile pair, dequantized, as F19."""
        pair = op.src
        values = []
        for e in range(op.length):
            if op.qfmt:
                address, bits, shift = op.src_base + e // 32, 4, 4 * (e % 32)
            else:
                address, bits, shift = op.src_base + e // 16, 8, 8 * (e % 16)
            low = self.read_word(self.tile[2 * pair], address, f"T{2 * pair}")
            high = self.read_word(self.tile[2 * pair + 1], address, f"T{2 * pair + 1}")
            q = arith.sign_extend(((high << 64) | low) >> shift, bits)
            parameter = self.read_word(self.param[pair], op.param_base + (e >> op.group), f"P{pair}")
            scale = parameter & 0xFFFF
            zero_point = arith.sign_extend(parameter >> 16, 8)
            values.append(arith.dequant(q, zero_point, scale, op.fmt))
        return values

    def fmt_elements(self, code, base, n, fmt):
        """n fmt values from a scratch or output bank, as F19."""
        bank = self.bank(code)
        name = ["S0", "S1", "O0", "O1"][code]
        values = []
        for e in range(n):
            word = self.read_word(bank, base + e // 8, name)
            values.append(arith.fmt_to_f19((word >> (16 * (e % 8))) & 0xFFFF, fmt))
        return values

    def source(self, op):
        if op.from_tile:
            return self.tile_elements(op)
        return self.fmt_elements(op.src - 2, op.src_base, op.length, op.fmt)

    def store_fmt(self, code, base, values):
        """Store fmt values, eight to a word."""
        bank = self.bank(code)
        for w in range(len(values) // 8):
            word = 0
            for i in range(8):
                word |= values[8 * w + i] << (16 * i)
            bank[base + w] = word

    def store_int8(self, code, base, values):
        """Store int8 values, sixteen to a word."""
        bank = self.bank(code)
        for w in range(len(values) // 16):
            word = 0
            for i in range(16):
                word |= (values[16 * w + i] & 0xFF) << (8 * i)
            bank[base + w] = word

    # passes

    def lane_pass(self, func, fmt, xs, bs):
        """One lane operation on every element: lists of (y as F19, y in fmt)."""
        results = [arith.lane(func, fmt, x, b) for x, b in zip(xs, bs)]
        return [r[0] for r in results], [r[1] for r in results]

    def row_sum_of(self, values, fmt):
        groups = [values[i:i + LANES] for i in range(0, len(values), LANES)]
        return arith.row_sum([arith.tree_sum(g, fmt) for g in groups])

    def row_max_of(self, values, fmt, abs_max):
        groups = [values[i:i + LANES] for i in range(0, len(values), LANES)]
        return arith.row_max([arith.tree_max(g, fmt, abs_max) for g in groups])

    def store_result(self, op, y19, yfmt):
        if op.int8:
            self.store_int8(op.dst, op.dst_base, [arith.requant(y, op.imm) for y in y19])
        else:
            self.store_fmt(op.dst, op.dst_base, yfmt)

    def compute(self, op):
        n = op.length
        fmt = op.fmt
        x = self.source(op)
        zeros = [0] * n

        if op.opcode in (OP_DEQUANT, OP_REQUANT):
            y19, yfmt = self.lane_pass(arith.LANE_PASS, fmt, x, zeros)
            self.store_result(op, y19, yfmt)

        elif op.opcode == OP_ELTWISE:
            if op.operand:
                b = self.fmt_elements(op.second_bank, op.second_base, n, fmt)
            else:
                b = [arith.fmt_to_f19(op.imm, fmt)] * n
            y19, yfmt = self.lane_pass(ELTWISE_FUNC[op.func], fmt, x, b)
            self.store_result(op, y19, yfmt)

        elif op.opcode == OP_NORM_SUM:
            _, xfmt = self.lane_pass(arith.LANE_PASS, fmt, x, zeros)
            self.row_sum = self.row_sum_of(xfmt, fmt)
            factor = arith.sum_recip(self.row_sum)
            y19, yfmt = self.lane_pass(arith.LANE_MUL, fmt, x, [factor] * n)
            self.store_result(op, y19, yfmt)

        elif op.opcode == OP_NORM_MAX:
            _, xfmt = self.lane_pass(arith.LANE_PASS, fmt, x, zeros)
            self.row_max = self.row_max_of(xfmt, fmt, True)
            factor = arith.f19_recip(self.row_max)
            y19, yfmt = self.lane_pass(arith.LANE_MUL, fmt, x, [factor] * n)
            self.store_result(op, y19, yfmt)

        elif op.opcode == OP_SOFTMAX:
            base = 64 * op.slot

            # pass 1: the row to S0 and its maximum
            _, xfmt = self.lane_pass(arith.LANE_PASS, fmt, x, zeros)
            self.store_fmt(0, base, xfmt)
            self.row_max = self.row_max_of(xfmt, fmt, False)

            # pass 2: exp(x - m) to S1 and its sum
            x2 = self.fmt_elements(0, base, n, fmt)
            _, efmt = self.lane_pass(arith.LANE_SUBEXP, fmt, x2, [self.row_max] * n)
            self.store_fmt(1, base, efmt)
            self.row_sum = self.row_sum_of(efmt, fmt)

            # pass 3: e times the reciprocal of the sum
            factor = arith.sum_recip(self.row_sum)
            x3 = self.fmt_elements(1, base, n, fmt)
            y19, yfmt = self.lane_pass(arith.LANE_MUL, fmt, x3, [factor] * n)
            self.store_result(op, y19, yfmt)
