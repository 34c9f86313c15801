"""Counts the cells, flops and area of a flat netlist by unit, from the instance names' first level."""
import collections
import gzip
import re
import sys

netlist, libraries = sys.argv[1], sys.argv[2:]
areas = {}
for library in libraries:
    opener = gzip.open if library.endswith(".gz") else open
    cell = None
    for line in opener(library, "rt"):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))

cells = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
text = open(netlist).read()
body = text[text.index(");", text.index("module ")):]
for master, name in re.findall(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
    if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
        continue
    name = name.lstrip("\\")
    unit = re.sub(r"\[\d+\]", "[*]", name.split(".")[0]) if "." in name else "top"
    cells[unit] += 1
    area[unit] += areas.get(master, 0.0)
    if master.startswith(("DFF", "SDF")):
        flops[unit] += 1

print(f"{'unit':24} {'cells':>7} {'flops':>6} {'area_um2':>9}")
for unit, count in cells.most_common():
    print(f"{unit:24} {count:7d} {flops[unit]:6d} {area[unit]:9.1f}")
print(f"{'total':24} {sum(cells.values()):7d} {sum(flops.values()):6d} {sum(area.values()):9.1f}")
