#!/usr/bin/env python3
"""SLVT share of the cells and clock-gating share of the flops of a gate-level netlist."""

import argparse
import collections
import sys

import netlist

SLVT_LIMIT = 0.25
GATED_TARGET = 0.85


def clock_gate_behind(design, net, depth=0):
    """The clock gate that a flop's clock comes through, or None."""
    if depth > 64:
        raise netlist.CheckError(f"clock path through {net} has no end")
    if net not in design.driver:
        return None
    name, pin = design.driver[net]
    instance = design.instances[name]
    cell = design.cell(instance)
    if cell.icg:
        return name
    function = cell.functions.get(pin, "").replace(" ", "")
    inputs = [p for p, d in cell.pins.items() if d == "input"]
    if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
        upstream = instance.pins.get(inputs[0])
        if upstream is None:
            return None
        return clock_gate_behind(design, upstream, depth + 1)
    return None


def unit_of(name):
    parts = name.split(".")
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        design = netlist.load(args.netlist)
    except netlist.CheckError as error:
        print(f"FAIL {error}")
        return 1

    # every standard cell, tie cells included; tap, filler and decap cells and the SRAM macros are not counted
    flavours = collections.Counter()
    physical = 0
    macros = 0
    for instance in design.instances.values():
        if netlist.PHYSICAL_ONLY.match(instance.master):
            physical += 1
            continue
        flavour = netlist.vt_of(instance.master)
        if flavour is None:
            macros += 1
            continue
        flavours[flavour] += 1
    cells = sum(flavours.values())
    failed = False
    if cells == 0:
        print("FAIL no standard cells counted")
        return 1
    slvt = flavours.get("SL", 0) / cells
    print(f"FIGURE slvt_share_pct {100.0 * slvt:.2f}")
    print(f"  cells counted {cells} ({', '.join(f'{k} {v}' for k, v in sorted(flavours.items()))}); "
          f"not counted: {physical} tap, filler and decap cells, {macros} macros")
    if slvt > SLVT_LIMIT:
        print(f"FAIL SLVT share {100.0 * slvt:.2f}% is above {100.0 * SLVT_LIMIT:.0f}%")
        failed = True

    # spare flops have their clock tied and clock no register
    flops = []
    spare_flops = 0
    for name, instance in design.instances.items():
        cell = design.cell(instance)
        if cell is not None and cell.ff is not None:
            if name.startswith("spare_"):
                spare_flops += 1
                continue
            flops.append(name)
    if not flops:
        print("FAIL no flops found")
        return 1
    gated = 0
    ungated = collections.Counter()
    try:
        for name in flops:
            instance = design.instances[name]
            clock = instance.pins.get(design.cell(instance).ff["clocked_on"])
            if clock is not None and clock_gate_behind(design, clock) is not None:
                gated += 1
            else:
                ungated[unit_of(name)] += 1
    except netlist.CheckError as error:
        print(f"FAIL {error}")
        return 1
    share = gated / len(flops)
    print(f"FIGURE clock_gated_share_pct {100.0 * share:.2f}")
    print(f"  flops {len(flops)}, behind a clock gate {gated}; not gated by unit: "
          + ", ".join(f"{unit} {count}" for unit, count in ungated.most_common()))
    if spare_flops:
        print(f"  spare flops not counted: {spare_flops}")
    if share < GATED_TARGET:
        print(f"FAIL clock-gated share {100.0 * share:.2f}% is below {100.0 * GATED_TARGET:.0f}%")
        failed = True

    print("FAIL check_shares" if failed else "PASS check_shares")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
