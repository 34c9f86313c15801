"""Judges the flow's own checks from the router's logs and reports.

For each SDC: the log must show its constraints read from begin to end with no
object that was not found, no exception that does nothing and no error, and
its setup check report must exist and hold no warning. The layout report must
hold a PASS line for every item. Anything missing or unread fails.
"""
import re
import sys
from pathlib import Path

LAYOUT_ITEMS = ["macros", "placement", "supply_pins", "grid_VDD", "grid_VSS", "scan_enable"]
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing)")
ERROR = re.compile(r"^(\[ERROR [A-Z]+-\d+\]|Error:)")

folder = Path(sys.argv[1])
sdcs = sys.argv[2].split()
failures = []
lines_out = []


def judge(name, faults):
    if faults:
        failures.append(name)
        lines_out.append(f"FAIL {name}: " + "; ".join(faults[:10]))
    else:
        lines_out.append(f"PASS {name}")


for sdc in sdcs:
    log = folder / f"{sdc}.log"
    faults = []
    if not log.exists():
        faults.append(f"no log {log}")
    else:
        text = log.read_text(errors="replace").splitlines()
        begin = [i for i, line in enumerate(text) if line.strip() == f"constraints begin {sdc}"]
        end = [i for i, line in enumerate(text) if line.strip() == f"constraints end {sdc}"]
        if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
            faults.append("the constraints were not read to their end")
        else:
            faults += [line.strip() for line in text[begin[0]:end[0]] if UNMATCHED.search(line)]
        faults += [line.strip() for line in text if ERROR.search(line)]
    judge(f"constraints/{sdc}", faults)

    report = folder / f"{sdc}.check_setup.rpt"
    faults = []
    if not report.exists():
        faults.append(f"no report {report}")
    else:
        text = report.read_text(errors="replace")
        for block in re.split(r"(?=^Warning:)", text, flags=re.M):
            if block.startswith("Warning:"):
                head, *names = block.strip().splitlines()
                faults.append(" ".join([head] + [name.strip() for name in names[:5]]))
        unknown = [line for line in text.splitlines()
                   if line.strip() and not line.startswith("Warning:") and not line.startswith("  ")]
        faults += [f"unread line: {line}" for line in unknown]
    judge(f"check_setup/{sdc}", faults)

layout = folder / "layout_checks.rpt"
if not layout.exists():
    judge("layout", [f"no report {layout}"])
else:
    results = {}
    for line in layout.read_text(errors="replace").splitlines():
        match = re.match(r"^(PASS|FAIL) (\S+)(.*)$", line)
        if not match:
            judge("layout", [f"unread line: {line}"])
            continue
        results[match.group(2)] = (match.group(1), match.group(3).strip())
    for item in LAYOUT_ITEMS:
        if item not in results:
            judge(f"layout/{item}", ["missing from the report"])
        else:
            verdict, detail = results[item]
            judge(f"layout/{item}", [] if verdict == "PASS" else [detail])

print("\n".join(lines_out))
if failures:
    print(f"flow checks: {len(failures)} failed")
    sys.exit(1)
print("flow checks: all passed")
