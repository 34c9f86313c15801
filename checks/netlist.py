"""Flat gate-level netlist and cell library reader for the project's own checks."""

import gzip
import os
import pathlib
import re

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LIB_DIR = PLATFORM / "lib/NLDM"
CELL_LIB_GLOBS = ["asap7sc7p5t_SIMPLE_RVT_SS_*.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_*.lib.gz",
                  "asap7sc7p5t_AO_RVT_SS_*.lib.gz", "asap7sc7p5t_OA_RVT_SS_*.lib.gz",
                  "asap7sc7p5t_SEQ_RVT_SS_*.lib"]
MACRO_LIBS = ["fakeram_256x64.lib", "fakeram_256x128.lib", "fakeram7_256x32.lib"]

# the threshold flavours share one cell set, so cells are keyed without the suffix
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


class CheckError(Exception):
    pass


def cell_key(master):
    return VT_SUFFIX.sub("", master)


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else None


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.ff = None
        self.icg = False

    @property
    def sequential(self):
        return self.ff is not None or self.icg

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def _open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clear|preset|"
                       r"clock_gating_integrated_cell|state_function)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        if not pathlib.Path(path).exists():
            raise CheckError(f"cell library {path} not found")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        ff = None
        ff_depth = 0
        with _open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, args = group.group(1), group.group(2).strip().strip('"')
                    if kind == "cell":
                        cell = Cell(cell_key(args))
                        cells[cell.name] = cell
                        cell_depth = depth + 1
                    elif kind in ("pin", "bus") and cell is not None and pin is None:
                        pin = args
                        pin_depth = depth + 1
                        cell.pins.setdefault(pin, None)
                    elif kind == "ff" and cell is not None:
                        ff = {"vars": [v.strip() for v in args.split(",")]}
                        cell.ff = ff
                        ff_depth = depth + 1
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    name, value = attribute.group(1), attribute.group(2).strip()
                    if name == "clock_gating_integrated_cell":
                        cell.icg = True
                    elif ff is not None and name in ("next_state", "clocked_on", "clear", "preset"):
                        ff[name] = value
                    elif pin is not None and name == "direction":
                        cell.pins[pin] = value
                    elif pin is not None and name in ("function", "state_function"):
                        cell.functions[pin] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if ff is not None and depth < ff_depth:
                    ff = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return cells


def default_libraries():
    paths = []
    for pattern in CELL_LIB_GLOBS:
        found = sorted(LIB_DIR.glob(pattern))
        found = [p for p in found if "_FAKE" not in p.name]
        if not found:
            raise CheckError(f"no cell library matches {LIB_DIR}/{pattern}")
        paths.append(found[-1])
    paths += [LIB_DIR / name for name in MACRO_LIBS]
    return paths


class Instance:
    __slots__ = ("name", "master", "key", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.key = cell_key(master)
        self.pins = pins


IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"\bmodule\s+(" + IDENT + r")\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*);\s*$")
CONNECTION = re.compile(r"\.(" + IDENT + r")\s*\(")


def _name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return text


def _split_bits(expression, widths):
    """Net bits of a port expression, most significant first; constants as '0'/'1'."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"unparsed concatenation {expression[:60]}")
        bits = []
        for part in _split_top(expression[1:-1]):
            bits += _split_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        base = {"b": 2, "h": 16, "d": 10}[constant.group(2)]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["x"] * width
        value = int(digits, base)
        return [str((value >> i) & 1) for i in reversed(range(width))]
    select = re.fullmatch(r"(" + IDENT + r")\s*\[(\d+)\]", expression)
    if select and not expression.startswith("\\"):
        return [f"{select.group(1)}[{select.group(2)}]"]
    ranged = re.fullmatch(r"(" + IDENT + r")\s*\[(\d+):(\d+)\]", expression)
    if ranged and not expression.startswith("\\"):
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{ranged.group(1)}[{i}]" for i in range(high, low + step, step)]
    name = _name(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def _split_top(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    def __init__(self, path, cells):
        self.path = pathlib.Path(path)
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.sinks = {}
        self._read()

    def _read(self):
        if not self.path.exists():
            raise CheckError(f"netlist {self.path} not found")
        text = self.path.read_text()
        modules = MODULE.findall(text)
        if len(modules) != 1:
            raise CheckError(f"{self.path}: expected one flat module, found {len(modules)}")
        body = text[text.index(")", text.index("module")) + 1:]
        widths = {}
        statements = body.split(";")
        for raw in statements:
            statement = " ".join(raw.split())
            if not statement or statement == "endmodule":
                continue
            declaration = DECLARATION.match(statement + ";")
            if declaration:
                kind, high, low, names = declaration.groups()
                for item in names.split(","):
                    name = _name(item)
                    if high is not None:
                        widths[name] = (int(high), int(low))
                        bits = [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            if statement.startswith("assign "):
                raise CheckError(f"{self.path}: assign statements are not read: {statement[:80]}")
            if statement.startswith("endmodule"):
                continue
            self._instance(statement, widths)

    def _instance(self, statement, widths):
        head = re.match(r"(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement)
        if not head:
            raise CheckError(f"{self.path}: unparsed statement {statement[:100]}")
        master, name, body = head.group(1), _name(head.group(2)), head.group(3)
        cell = self.cells.get(cell_key(master))
        if cell is None:
            if PHYSICAL_ONLY.match(master):
                self.instances[name] = Instance(name, master, {})
                return
            raise CheckError(f"{self.path}: no library cell for {master} ({name})")
        pins = {}
        for part in _split_top(body):
            part = part.strip()
            if not part:
                continue
            connection = re.match(r"\.(" + IDENT + r")\s*\((.*)\)$", part)
            if not connection:
                raise CheckError(f"{self.path}: unparsed connection {part[:80]} of {name}")
            pin = _name(connection.group(1))
            bits = _split_bits(connection.group(2), widths)
            if not bits:
                continue
            direction = cell.pins.get(pin)
            if direction is None:
                raise CheckError(f"{self.path}: {master} has no pin {pin}")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            for index, bit in enumerate(reversed(bits)):
                pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                if bit in ("0", "1", "x"):
                    continue
                if direction == "output":
                    if bit in self.driver:
                        raise CheckError(f"{self.path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin_name)
                else:
                    self.sinks.setdefault(bit, []).append((name, pin_name))
        self.instances[name] = Instance(name, master, pins)

    def cell(self, instance):
        return self.cells.get(instance.key)

    def pin_direction(self, instance, pin):
        base = pin.split("[")[0]
        return self.cells[instance.key].pins.get(base)


def load(path, libraries=None):
    cells = read_liberty(libraries or default_libraries())
    return Netlist(path, cells)


# three-valued logic on 0, 1 and 2 (unknown)
X = 2


def _not(a):
    return X if a == X else 1 - a


def _and(a, b):
    if a == 0 or b == 0:
        return 0
    if a == 1 and b == 1:
        return 1
    return X


def _or(a, b):
    if a == 1 or b == 1:
        return 1
    if a == 0 and b == 0:
        return 0
    return X


def _xor(a, b):
    if a == X or b == X:
        return X
    return a ^ b


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def compile_function(text):
    """Liberty boolean function to a callable on a dict of pin values."""
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            right = parse_xor()
            left = (lambda l, r: lambda v: _or(l(v), r(v)))(left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            right = parse_and()
            left = (lambda l, r: lambda v: _xor(l(v), r(v)))(left, right)
        return left

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif token[0] in ("name", "const") or token in (("op", "("), ("op", "!")):
                pass
            else:
                break
            right = parse_unary()
            left = (lambda l, r: lambda v: _and(l(v), r(v)))(left, right)
        return left

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            inner = parse_unary()
            result = lambda v, i=inner: _not(i(v))
        elif token == ("op", "("):
            result = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced function {text}")
        elif token[0] == "name":
            result = lambda v, n=token[1]: v[n]
        elif token[0] == "const":
            result = lambda v, c=token[1]: c
        else:
            raise CheckError(f"unparsed function {text}")
        while peek() == ("op", "'"):
            take()
            result = (lambda i: lambda v: _not(i(v)))(result)
        return result

    function = parse_or()
    if position[0] != len(tokens):
        raise CheckError(f"unparsed function {text}")
    return function
