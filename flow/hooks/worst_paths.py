"""Tabulates the worst setup paths of a timing report, with the units that they start and end in."""
import re
import sys

report, count = sys.argv[1], int(sys.argv[2])
paths = []
start = end = group = None
for line in open(report):
    if line.startswith("Startpoint:"):
        start = line.split()[1]
    elif line.startswith("Endpoint:"):
        end = line.split()[1]
    elif line.startswith("Path Group:"):
        group = line.split()[2]
    elif re.search(r"slack \((MET|VIOLATED)\)", line):
        paths.append((float(line.split()[0]), group, start, end))
if not paths:
    sys.exit(f"worst_paths: no paths in {report}")


def unit(name):
    if "." not in name:
        return "port"
    return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])


print(f"{'slack_ps':>9}  {'group':10} {'from unit':18} {'to unit':18} start -> end")
for slack, group, start, end in sorted(paths)[:count]:
    print(f"{slack:9.1f}  {group:10} {unit(start):18} {unit(end):18} {start} -> {end}")
