#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "checks" / "check_spares.py"
SITE_WIDTH_UM = 0.054


class Failed(Exception):
    pass


# the first spare NAND2 leaves the layout, and the first spare of another cluster moves one site east
def pick_spares(report):
    rows = []
    lines = Path(report).read_text().splitlines()
    if "name master x y orient cluster" not in lines:
        raise Failed(f"{report}: no cell table")
    for line in lines[lines.index("name master x y orient cluster") + 1:]:
        words = line.split()
        if len(words) != 6:
            raise Failed(f"{report}: unparsed line {line}")
        rows.append(words)
    removed = next((row for row in rows if row[1].startswith("NAND2")), None)
    if removed is None:
        raise Failed(f"{report}: no spare NAND2")
    moved = next((row for row in rows if row[5] != removed[5]), None)
    if moved is None:
        raise Failed(f"{report}: only one cluster")
    return removed[0], moved[0]


def write_faulty(source, target, removed, moved):
    text = Path(source).read_text(errors="surrogateescape")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failed(f"{source}: no UNITS")
    step = round(SITE_WIDTH_UM * int(units.group(1)))

    entry = re.compile(rf"^\s*- {re.escape(removed)} \S+ [^;]*;\n", re.M)
    text, count = entry.subn("", text)
    if count != 1:
        raise Failed(f"{source}: {count} components named {removed}")
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:declared.start()] + f"COMPONENTS {int(declared.group(1)) - 1} ;" + text[declared.end():]
    text = re.sub(rf"\( {re.escape(removed)} \S+ \)\s*", "", text)

    place = re.compile(rf"^(\s*- {re.escape(moved)} \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))", re.M)
    found = place.search(text)
    if not found:
        raise Failed(f"{source}: no placement of {moved}")
    old = (int(found.group(2)), int(found.group(3)))
    new = (old[0] + step, old[1])
    text = text[:found.start()] + f"{found.group(1)}{new[0]} {new[1]}{found.group(4)}" + text[found.end():]
    Path(target).write_text(text, errors="surrogateescape")
    return old, new


def run_check(def_file, args):
    command = [sys.executable, str(CHECK), str(def_file), "--final", str(def_file), "--report", args.report,
               "--floorplan", args.floorplan] + [item for lef in args.lef for item in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser(description="the spare check on a layout with one spare removed and one moved")
    parser.add_argument("def_file", help="a stage DEF with the spare cells")
    parser.add_argument("--report", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad copy")
    args = parser.parse_args()

    misses = []
    try:
        removed, moved = pick_spares(args.report)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        faulty = out / f"{Path(args.def_file).stem}_spare_faults.def"
        old, new = write_faulty(args.def_file, faulty, removed, moved)
        print(f"bad copy {faulty}: {removed} removed, {moved} moved from {old} to {new} dbu")

        status, lines = run_check(faulty, args)
        names = [line for line in lines if line.startswith("FAIL") and " spare names:" in line]
        places = [line for line in lines if line.startswith("FAIL") and " spare places:" in line]
        print(f"bad copy: exit {status}")
        for line in names + places:
            print(f"  {line}")
        if status != 1:
            misses.append(f"the check exits {status} on the bad copy, not 1")
        if not any(removed in line for line in names):
            misses.append(f"no FAIL line of the spare names names {removed}")
        if not any(moved in line for line in places):
            misses.append(f"no FAIL line of the spare places names {moved}")

        status, lines = run_check(args.def_file, args)
        print(f"unchanged layout: exit {status}, {lines[-1] if lines else 'no output'}")
        if status != 0:
            misses.append(f"the check exits {status} on the unchanged layout, not 0")
            misses.extend(line for line in lines if line.startswith("FAIL"))
    except (OSError, Failed, subprocess.TimeoutExpired) as error:
        misses.append(str(error))

    for miss in misses:
        print(f"  {miss}")
    print("FAIL spare faults" if misses else "PASS spare faults: the check fails on a removed and on a moved spare")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
