"""Compares the lanes of two flat netlists that join the same lane netlist.

Each statement of a netlist that names cells or wires of one lane
(g_lane[N].u_lane.) belongs to that lane. A lane's cells and wires must be
the same, byte for byte, in both netlists, and every lane must be the first
with its number changed. The lanes' border assigns join top-level nets whose
made-up names may differ between runs, so they are counted, not compared."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

LANE = re.compile(r"\\g_lane\[(\d+)\]\.u_lane\.")


def lanes(path):
    inside = {}
    border = {}
    for statement in Path(path).read_text().split(";"):
        statement = statement.strip()
        numbers = set(LANE.findall(statement))
        if len(numbers) != 1:
            continue
        lane = int(numbers.pop())
        if statement.startswith("assign"):
            border.setdefault(lane, []).append(statement)
        else:
            inside.setdefault(lane, []).append(statement)
    return inside, border


def digest(statements):
    return hashlib.sha256("\n".join(statements).encode()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("base")
    parser.add_argument("variant")
    args = parser.parse_args()

    base, base_border = lanes(args.base)
    variant, variant_border = lanes(args.variant)
    failed = False
    print(f"{'lane':>4}  {'statements':>10}  {'base':16}  {'variant':16}  {'border':>6}  result")
    for lane in range(args.lanes):
        ours, theirs = base.get(lane, []), variant.get(lane, [])
        same = bool(ours) and ours == theirs
        like_first = [s.replace(f"\\g_lane[{lane}].", "\\g_lane[0].") for s in ours] == base.get(0)
        result = "same" if same else "DIFFERENT"
        if not like_first:
            result += ", unlike lane 0"
        failed |= not same or not like_first
        print(f"{lane:>4}  {len(ours):>10}  {digest(ours)}  {digest(theirs)}  "
              f"{len(base_border.get(lane, [])):>3}/{len(variant_border.get(lane, [])):<2}  {result}")
    extra = sorted(set(base) | set(variant) - set(range(args.lanes)))
    extra = [lane for lane in extra if lane >= args.lanes]
    if extra:
        print(f"FAIL lanes beyond {args.lanes - 1}: {extra}")
        failed = True
    print("FAIL the lanes differ" if failed else f"PASS all {args.lanes} lanes are the same in both netlists")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
