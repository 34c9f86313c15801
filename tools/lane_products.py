"""Compares how synthesis builds the lanes' products in several runs.

For each run folder after the first (a synthesis output with its log and
stages) it prints the registers and the operators built as the record of
-like tells (FLOW-040 and FLOW-063 of the log), and for each lane whether the
two operands of its product enter the sums stage through the same gates as in
the first folder, the synthesis that wrote the record.
The operand's gates are compared to a depth of three, with the numbers of
made-up nets left out, so that a shift of the numbering alone is no change.
"""
import os
import re
import sys
from pathlib import Path

LANES = 8
DEPTH = 3
REGISTERS = re.compile(r"\[FLOW-040\] \d+ cells, (\d+) of them registers")
ALIKE = re.compile(r"\[FLOW-063\] (\d+) of (\d+) operators are built as the file of -like tells")
PRODUCT = re.compile(r"assign \\g_lane\[(\d+)\]\.u_lane\.product\s+= (\\op\$\.\d+\.y) ;")
GATES = re.compile(r"^assign (_\d+_)\[\d+\]=", re.M)


def read_log(folder):
    text = (folder / "synth.log").read_text(errors="replace")
    registers = REGISTERS.search(text)
    alike = ALIKE.search(text)
    if not registers or not alike:
        raise SystemExit(f"FAIL {folder}: the log has no register count or no count of operators built alike")
    return int(registers.group(1)), f"{alike.group(1)} of {alike.group(2)}"


def operand_bits(text, vector):
    bits = []
    for part in text.strip().strip("{}").split(","):
        part = part.strip()
        whole = re.fullmatch(re.escape(vector) + r"\[(\d+):(\d+)\]", part)
        if whole:
            high, low = int(whole.group(1)), int(whole.group(2))
            bits += [f"{vector}[{n}]" for n in range(high, low - 1, -1)]
        else:
            bits.append(part)
    return bits


def shape(net, gates, bit, depth):
    found = bit.fullmatch(net)
    if not found or depth == 0 or found.group(1) not in gates:
        return "n"
    expression = gates[found.group(1)]
    return bit.sub(lambda m: "(" + shape(m.group(0), gates, bit, depth - 1) + ")", expression)


def read_products(folder):
    sums = folder / "stages" / "sums.v"
    if not sums.exists():
        raise SystemExit(f"FAIL {folder}: no sums stage")
    text = sums.read_text(errors="replace")

    # the gates are bits of one made-up vector, whose number moves with the
    # design, so it is the vector that most assignments go to
    vectors = {}
    for name in GATES.findall(text):
        vectors[name] = vectors.get(name, 0) + 1
    if not vectors:
        raise SystemExit(f"FAIL {folder}: the sums stage assigns no bits of a made-up vector")
    vector = max(vectors, key=vectors.get)
    gate = re.compile(r"^assign " + re.escape(vector) + r"\[(\d+)\]=(.*);$")
    bit = re.compile(re.escape(vector) + r"\[(\d+)\]")
    gates = {}
    for line in text.splitlines():
        found = gate.match(line)
        if found:
            gates[found.group(1)] = found.group(2)
    outputs = {int(lane): net for lane, net in PRODUCT.findall(text)}
    if sorted(outputs) != list(range(LANES)):
        raise SystemExit(f"FAIL {folder}: the sums stage names the products of lanes {sorted(outputs)}")
    products = {}
    for lane, net in outputs.items():
        cell = re.search(r"\$mul .*?\(\.A\((.*?)\),\.B\((.*?)\),\.Y\(" + re.escape(net) + r" \)\);", text)
        if not cell:
            raise SystemExit(f"FAIL {folder}: no product cell drives {net}")
        products[lane] = tuple(tuple(shape(net, gates, bit, DEPTH) for net in operand_bits(operand, vector))
                               for operand in cell.groups())
    return products


def main():
    folders = [Path(name) for name in sys.argv[1:]]
    if len(folders) < 2:
        print("usage: lane_products.py BASE RUN..")
        return 2
    base = read_products(folders[0])
    print(f"{'run':<28} {'registers':>9}  {'operators alike':>15}  lanes built as in {os.path.relpath(folders[0])}")
    for folder in folders[1:]:
        registers, alike = read_log(folder)
        products = read_products(folder)
        same = [lane for lane in range(LANES) if products[lane] == base[lane]]
        marks = "".join("=" if lane in same else "x" for lane in range(LANES))
        print(f"{folder.parent.name:<28} {registers:>9}  {alike:>15}  {marks} ({len(same)} of {LANES})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
