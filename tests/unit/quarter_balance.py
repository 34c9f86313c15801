#!/usr/bin/env python3
"""Flop count of each quarter clock, from a flattened JSON netlist of vpu.

The netlist is the elaborated RTL (proc and memory mapped, then flattened),
with the kit cells and SRAM macros as black boxes. Each flop's clock is
followed back through clock gates to a quarter clock (clk_q[k]), the ring
clock (ring_clk_q) or the raw clocks, which only the flops that stay out of
the scan chains use. The script prints one row per register group and the
totals, and exits 1 when the four quarters, with the ring node's flops
counted in the ring quarter, differ by more than the allowed spread.
"""

import argparse
import collections
import json
import re
import sys

GATE_CELL = "ICGx1_ASAP7_75t_R"


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index))
    return names


def drivers(module):
    table = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        table[bit] = (name, cell)
    return table


def root_of(bit, roots, table):
    seen = 0
    while bit not in roots:
        if bit not in table or seen > 8:
            return None
        name, cell = table[bit]
        if cell["type"] != GATE_CELL:
            return None
        bit = cell["connections"]["CLK"][0]
        seen += 1
    return roots[bit]


def group_name(name):
    # collapse bit and entry indices of one register into its group
    name = re.sub(r"^\$driver\$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="vpu")
    parser.add_argument("--ring-quarter", type=int, required=True)
    parser.add_argument("--spread", type=float, default=2.0, help="allowed spread, percent of the mean")
    parser.add_argument("--groups", action="store_true", help="print every register group")
    parser.add_argument("--units", action="store_true", help="print the flops of each instance by clock")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    nets = module["netnames"]
    roots = {}
    for k, bit in enumerate(nets["clk_q"]["bits"]):
        roots[bit] = f"q{k}"
    roots[nets["ring_clk_q"]["bits"][0]] = "ring"
    roots[nets["clk"]["bits"][0]] = "clk"
    roots[nets["ring_clk"]["bits"][0]] = "ring_clk"
    names = bit_names(module)
    table = drivers(module)

    groups = collections.Counter()
    failures = []
    for name, cell in module["cells"].items():
        if not re.match(r"\$(a|s)?(dff|dffe|sdff|sdffe|sdffce|aldff|adff|adffe|dffsr)$", cell["type"]):
            continue
        clock = root_of(cell["connections"]["CLK"][0], roots, table)
        q_bits = cell["connections"]["Q"]
        label = group_name(name) if name.startswith("$driver$") else None
        for bit in q_bits if label is None else []:
            candidates = sorted(names.get(bit, []), key=lambda item: (item[0].startswith("$"), len(item[0])))
            if candidates:
                label = group_name(candidates[0][0])
                break
        label = label or name
        if clock is None:
            failures.append(label)
            continue
        groups[(label, clock)] += len(q_bits)

    if failures:
        for label in failures:
            print(f"unresolved clock: {label}")
        return 1

    totals = collections.Counter()
    for (label, clock), count in groups.items():
        totals[clock] += count
    quarters = [totals[f"q{k}"] + (totals["ring"] if k == args.ring_quarter else 0) for k in range(4)]

    if args.groups:
        for (label, clock), count in sorted(groups.items()):
            print(f"{label:60s} {clock:8s} {count:6d}")
    if args.units:
        units = collections.defaultdict(collections.Counter)
        for (label, clock), count in groups.items():
            units[label.split(".")[0]][clock] += count
        clocks = ["q0", "q1", "q2", "q3", "ring", "clk", "ring_clk"]
        print("instance".ljust(24) + "".join(c.rjust(9) for c in clocks))
        for unit in sorted(units):
            print(unit.ljust(24) + "".join(str(units[unit][c]).rjust(9) for c in clocks))
    print("clock     flops")
    for clock in ["q0", "q1", "q2", "q3", "ring", "clk", "ring_clk"]:
        print(f"{clock:8s} {totals[clock]:6d}")
    mean = sum(quarters) / 4
    spread = 100.0 * (max(quarters) - min(quarters)) / mean
    print("quarters with the ring node: " + " ".join(str(q) for q in quarters) + f", spread {spread:.2f}% of the mean")
    if spread > args.spread:
        print(f"FAIL quarter spread {spread:.2f}% above {args.spread}%")
        return 1
    print("PASS quarter spread")
    return 0


if __name__ == "__main__":
    sys.exit(main())
