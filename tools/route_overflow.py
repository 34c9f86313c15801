"""Reads the overflow of an incremental global route from the router's log.

The route must stand between the two lines that the calling script prints
(BEGIN and BEGIN followed by " done"), and the router's final congestion
report inside them must have its Total row. Overflow is the last column of
that row. A missing marker, report or row fails, and so does any overflow.
"""
import re
import sys
from pathlib import Path

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def main():
    if len(sys.argv) != 3:
        print("usage: route_overflow.py BEGIN LOG")
        return 2
    begin, log = sys.argv[1], Path(sys.argv[2])
    if not log.exists():
        print(f"FAIL route overflow: no log {log}")
        return 1
    lines = [line.rstrip() for line in log.read_text(errors="replace").splitlines()]
    starts = [i for i, line in enumerate(lines) if line == begin]
    ends = [i for i, line in enumerate(lines) if line == f"{begin} done"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        print(f"FAIL route overflow: the lines '{begin}' and '{begin} done' are not found once each in {log}")
        return 1
    block = lines[starts[0]:ends[0]]
    heads = [i for i, line in enumerate(block) if "Final congestion report" in line]
    if len(heads) != 1:
        print(f"FAIL route overflow: {len(heads)} final congestion reports in the route's lines, not one")
        return 1
    rows = [TOTAL.match(line) for line in block[heads[0]:]]
    rows = [row for row in rows if row]
    if not rows:
        print("FAIL route overflow: the congestion report has no Total row that can be read")
        return 1
    resource, demand, usage, horizontal, vertical, total = rows[0].groups()
    print(f"incremental global route: overflow {total} (horizontal {horizontal}, vertical {vertical}), "
          f"demand {demand} of {resource} tracks")
    if int(total) != 0:
        print("FAIL route overflow")
        return 1
    print("PASS route overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
