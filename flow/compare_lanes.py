"""Compares the lanes of two flat netlists that join the same lane netlist.

A lane's cells are those whose instance name begins with g_lane[N].u_lane.,
and its wires those so named. The nets at the lanes' borders take the names
that the rest's synthesis made up, which differ between runs, so each such
net is written as the lane port that it meets, from the rest's netlist
(--rest, one for each joined netlist), and so is a lane's own port wire. A
lane's cells and wires must then be the same, byte for byte, in both
netlists, and every lane must be the first with its number changed."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\g_lane\[(\d+)\]\.u_lane)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def port_maps(rest, module):
    """lane number -> {top-level net: port bit} from the rest's instances of the lane module"""
    maps = {}
    for statement in Path(rest).read_text().split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) != module:
            continue
        lane = int(match.group(3))
        nets = maps.setdefault(lane, {})
        for pin, connection in PIN.findall(match.group(4)):
            bits = [bit.strip() for bit in connection.strip().strip("{}").split(",") if bit.strip()]
            for index, bit in enumerate(bits):
                nets[bit] = f"<{pin}[{len(bits) - 1 - index}]>" if len(bits) > 1 else f"<{pin}>"
    return maps


def lanes(path, maps):
    found = {}
    for statement in Path(path).read_text().split(";"):
        statement = statement.strip()
        words = statement.split()
        if len(words) < 2:
            continue
        name = words[-1] if words[0] == "wire" else words[1]
        match = re.match(r"\\g_lane\[(\d+)\]\.u_lane\.", name)
        if not match:
            continue
        lane = int(match.group(1))
        nets = maps.get(lane, {})
        prefix = f"\\g_lane[{lane}].u_lane."

        def border(word):
            text = word.group(0)
            if text in nets:
                return nets[text]
            port = re.fullmatch(re.escape(prefix) + r"(\w+)(\[\d+\])?", text)
            if port and any(value.startswith(f"<{port.group(1)}") for value in nets.values()):
                return f"<{port.group(1)}{port.group(2) or ''}>"
            return text
        found.setdefault(lane, []).append(NAME.sub(border, statement))
    return found


def digest(statements):
    return hashlib.sha256("\n".join(statements).encode()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--module", default="vpu_lane")
    parser.add_argument("--rest", nargs=2, required=True, metavar=("BASE_REST", "VARIANT_REST"))
    parser.add_argument("base")
    parser.add_argument("variant")
    args = parser.parse_args()

    base_maps, variant_maps = port_maps(args.rest[0], args.module), port_maps(args.rest[1], args.module)
    for label, maps in (("base", base_maps), ("variant", variant_maps)):
        if sorted(maps) != list(range(args.lanes)):
            sys.exit(f"FAIL the {label} rest netlist has instances of {args.module} for lanes {sorted(maps)}")
    base, variant = lanes(args.base, base_maps), lanes(args.variant, variant_maps)
    failed = False
    print(f"{'lane':>4}  {'statements':>10}  {'base':16}  {'variant':16}  result")
    for lane in range(args.lanes):
        ours, theirs = base.get(lane, []), variant.get(lane, [])
        same = bool(ours) and ours == theirs
        first = [s.replace(f"\\g_lane[{lane}].", "\\g_lane[0].") for s in ours] == base.get(0)
        result = ("same" if same else "DIFFERENT") + ("" if first else ", unlike lane 0")
        failed |= not same or not first
        print(f"{lane:>4}  {len(ours):>10}  {digest(ours)}  {digest(theirs)}  {result}")
    extra = sorted(lane for lane in set(base) | set(variant) if lane >= args.lanes)
    if extra:
        print(f"FAIL lanes beyond {args.lanes - 1}: {extra}")
        failed = True
    print("FAIL the lanes differ" if failed else f"PASS all {args.lanes} lanes are the same in both netlists")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
