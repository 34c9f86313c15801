#!/usr/bin/env python3
"""Show that checks/compare_floorplan.py fails on a moved macro and on a moved pin.

From a DEF it writes two bad copies into an output folder: one with the first
component whose master matches the macro pattern moved in x, one with a named
pin moved in y (every placed port of it). The shift is given in database
units; without one it is 1 um in the DEF's own UNITS. Then it compares each
bad copy with the original, and requires exit 1, a FAIL line of the right
category that names the moved object, and PASS on the other categories; and
it compares the original with itself and requires exit 0. Prints what it did
and a last line PASS or FAIL; exits 0 only on PASS.
"""

import argparse
import fnmatch
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CHECK = ROOT / "checks" / "compare_floorplan.py"
PLACEMENT = re.compile(r"(\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


class Failed(Exception):
    pass


def read_units(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                return int(words[3])
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    raise Failed(f"{path}: no UNITS DISTANCE MICRONS before the components")


def write_faulty(source, target, section, wanted, move):
    """Copy source to target; in `section` (COMPONENTS or PINS) the first entry
    for which wanted(words) is true has its placements moved by move(x, y).
    Returns the entry's name and the (old, new) placements."""
    moved = None
    inside = False
    entry = []
    with open(source, errors="surrogateescape") as src, open(target, "w", errors="surrogateescape") as dst:
        for line in src:
            words = line.split()
            if not inside:
                if words[:1] == [section] and not moved:
                    inside = True
                dst.write(line)
                continue
            if words[:2] == ["END", section]:
                inside = False
                dst.write("".join(entry) + line)
                entry = []
                continue
            entry.append(line)
            if not line.rstrip().endswith(";"):
                continue  # the entry goes on
            text = "".join(entry)
            entry = []
            tokens = text.split()
            if moved is None and tokens[:1] == ["-"] and wanted(tokens):
                changes = []

                def shift(match):
                    x, y = int(match.group(2)), int(match.group(4))
                    nx, ny = move(x, y)
                    changes.append(((x, y), (nx, ny)))
                    return f"{match.group(1)}{nx}{match.group(3)}{ny}{match.group(5)}"

                text = PLACEMENT.sub(shift, text)
                if not changes:
                    raise Failed(f"{section} entry {tokens[1]} has no placement to move")
                moved = (tokens[1], changes)
            dst.write(text)
    if moved is None:
        raise Failed(f"no {section} entry to move in {source}")
    return moved


def run_check(reference, layout, pattern):
    command = [sys.executable, str(CHECK), "--reference", str(reference), "--layout", str(layout),
               "--macro-pattern", pattern]
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout, time.monotonic() - start


def category_lines(output):
    lines = {}
    for line in output.splitlines():
        match = re.match(r"(PASS|FAIL) (die|core|pins|macros): ", line)
        if match:
            lines[match.group(2)] = (match.group(1), line)
    return lines


def judge(name, rc, output, category, moved_name):
    """A bad copy must fail in `category`, naming the moved object, and pass
    in every other category."""
    problems = []
    if rc != 1:
        problems.append(f"exit {rc}, not 1")
    lines = category_lines(output)
    for other in ("die", "core", "pins", "macros"):
        verdict, line = lines.get(other, (None, ""))
        if other == category:
            if verdict != "FAIL":
                problems.append(f"no FAIL {category} line")
            elif moved_name not in line:
                problems.append(f"the FAIL {category} line does not name {moved_name}")
        elif verdict != "PASS":
            problems.append(f"{other} is {verdict or 'missing'}, not PASS")
    last = output.strip().splitlines()[-1] if output.strip() else ""
    if last != "FAIL floorplan differs from the reference":
        problems.append(f"last line {last!r}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file", help="a good DEF, e.g. release 1.0's final.def")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    parser.add_argument("--macro-pattern", default="fakeram*")
    parser.add_argument("--macro-dx", type=int, help="database units to move the macro in x (default 1 um)")
    parser.add_argument("--pin", default="op_data[5]")
    parser.add_argument("--pin-dy", type=int, help="database units to move the pin in y (default 1 um)")
    args = parser.parse_args()

    source = Path(args.def_file)
    out = Path(args.out)
    problems = []
    try:
        if not CHECK.is_file():
            raise Failed(f"no check at {CHECK}")
        out.mkdir(parents=True, exist_ok=True)
        if out.resolve() == source.resolve().parent:
            raise Failed(f"the output folder {out} holds the DEF itself; give another")
        dbu = read_units(source)
        dx = args.macro_dx if args.macro_dx is not None else dbu
        dy = args.pin_dy if args.pin_dy is not None else dbu
        if dx == 0 or dy == 0:
            raise Failed("a shift of 0 makes no bad copy")
        print(f"source {source}, UNITS {dbu} DBU/um")

        macro_def = out / "macro_moved.def"
        name, changes = write_faulty(
            source, macro_def, "COMPONENTS",
            lambda t: len(t) > 2 and fnmatch.fnmatchcase(t[2], args.macro_pattern),
            lambda x, y: (x + dx, y))
        macro_name = name
        print(f"wrote {macro_def}: macro {name} moved by {dx} DBU ({dx / dbu:g} um) in x: "
              + ", ".join(f"({a[0]} {a[1]}) -> ({b[0]} {b[1]})" for a, b in changes))

        pin_def = out / "pin_moved.def"
        name, changes = write_faulty(
            source, pin_def, "PINS", lambda t: len(t) > 1 and t[1] == args.pin, lambda x, y: (x, y + dy))
        pin_name = name
        print(f"wrote {pin_def}: pin {name} moved by {dy} DBU ({dy / dbu:g} um) in y: "
              + ", ".join(f"({a[0]} {a[1]}) -> ({b[0]} {b[1]})" for a, b in changes))

        for bad, category, moved_name in ((macro_def, "macros", macro_name), (pin_def, "pins", pin_name)):
            rc, output, seconds = run_check(source, bad, args.macro_pattern)
            found = judge(bad.name, rc, output, category, moved_name)
            line = category_lines(output).get(category, ("", "(no line)"))[1]
            print(f"{bad.name}: exit {rc} in {seconds:.1f} s, {'caught' if not found else 'NOT caught as required'}: {line}")
            problems += [f"{bad.name}: {p}" for p in found]
            (out / f"{bad.stem}.log").write_text(output)

        rc, output, seconds = run_check(source, source, args.macro_pattern)
        last = output.strip().splitlines()[-1] if output.strip() else ""
        print(f"original against itself: exit {rc} in {seconds:.1f} s: {last}")
        (out / "original.log").write_text(output)
        if rc != 0 or last != "PASS floorplan equals the reference":
            problems.append(f"the original against itself: exit {rc}, {last!r}")
            print(output, end="")
    except (Failed, OSError, ValueError) as error:
        problems.append(str(error))

    if problems:
        print(f"FAIL compare_floorplan.py is not shown to fail on bad inputs: {'; '.join(problems)}")
        return 1
    print(f"PASS compare_floorplan.py fails on a moved macro ({macro_name}) and a moved pin ({pin_name}) "
          "and passes the original against itself")
    return 0


if __name__ == "__main__":
    sys.exit(main())
