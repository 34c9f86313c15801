#!/usr/bin/env python3
"""Register stages in the running-maximum and row-sum loops of a gate-level netlist."""

import argparse
import collections
import re
import sys

import netlist

# group pattern, required number of register stages in its shortest loop
LOOPS = [
    ("running maximum", r"^u_row_accum\.row_max\[\d+\](\$\w*)?$", 1),
    ("row-sum accumulator", r"^u_row_accum\.partial_(even|odd)\[\d+\](\$\w*)?$", 2),
]
MAX_DEPTH = 4

# scan pins only close the chains, which are no functional loop
TEST_PINS = {"SI", "SE"}


class RegisterGraph:
    def __init__(self, design):
        self.design = design
        self.cones = {}

    def is_register(self, instance):
        cell = self.design.cell(instance)
        if cell is None:
            return False
        if cell.ff is not None:
            return True
        # macros: outputs without a function
        return not cell.icg and any(pin not in cell.functions for pin in cell.outputs())

    def data_pin(self, instance, pin):
        cell = self.design.cell(instance)
        base = pin.split("[")[0]
        if base in TEST_PINS:
            return False
        if cell.ff is not None and base == cell.ff.get("clocked_on"):
            return False
        if base in ("clk", "CLK"):
            return False
        return True

    def successors(self, name):
        if name in self.cones:
            return self.cones[name]
        design = self.design
        instance = design.instances[name]
        cell = design.cell(instance)
        start = [net for pin, net in instance.pins.items()
                 if cell.pins.get(pin.split("[")[0]) == "output"]
        reached = set()
        seen_nets = set()
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in seen_nets:
                continue
            seen_nets.add(net)
            for sink_name, pin in design.sinks.get(net, []):
                sink = design.instances[sink_name]
                sink_cell = design.cell(sink)
                if self.is_register(sink):
                    if self.data_pin(sink, pin):
                        reached.add(sink_name)
                    continue
                if sink_cell.icg:
                    continue
                for out_pin, out_net in sink.pins.items():
                    if sink_cell.pins.get(out_pin.split("[")[0]) == "output":
                        stack.append(out_net)
        self.cones[name] = reached
        return reached


def shortest_loop(graph, group):
    """Register stages of the shortest path from the group back into it, and the registers in between."""
    members = set(group)
    distance = {name: 0 for name in members}
    frontier = list(members)
    parents = collections.defaultdict(set)
    for depth in range(1, MAX_DEPTH + 1):
        following = []
        closing = set()
        for name in frontier:
            for successor in graph.successors(name):
                if successor in members:
                    closing.add(successor)
                    parents[successor].add(name)
                elif successor not in distance:
                    distance[successor] = depth
                    parents[successor].add(name)
                    following.append(successor)
                elif distance[successor] == depth:
                    parents[successor].add(name)
        if closing:
            between = set()
            stack = [p for c in closing for p in parents[c] if p not in members]
            while stack:
                name = stack.pop()
                if name in between:
                    continue
                between.add(name)
                stack += [p for p in parents[name] if p not in members]
            return depth, closing, between
        frontier = following
    return None, set(), set()


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        design = netlist.load(args.netlist)
    except netlist.CheckError as error:
        print(f"FAIL {error}")
        return 1

    graph = RegisterGraph(design)
    failed = False
    for label, pattern, required in LOOPS:
        group = [name for name, instance in design.instances.items()
                 if re.match(pattern, name) and graph.is_register(instance)]
        if not group:
            print(f"FAIL {label}: no register matches {pattern}")
            failed = True
            continue
        stages, closing, between = shortest_loop(graph, group)
        if stages is None:
            print(f"FAIL {label}: no loop through {len(group)} registers within {MAX_DEPTH} stages")
            failed = True
            continue
        units = collections.Counter(unit_of(name) for name in between)
        detail = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())) or "none"
        print(f"FIGURE loop_stages_{label.replace(' ', '_').replace('-', '_')} {stages}")
        print(f"  {label}: {len(group)} registers, {len(closing)} on a loop of {stages} stages; "
              f"registers in between: {detail}")
        if stages != required:
            print(f"FAIL {label}: loop closes through {stages} register stages, the architecture fixes {required}")
            failed = True
    print("FAIL loops" if failed else "PASS loops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
