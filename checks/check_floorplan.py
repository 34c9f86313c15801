#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets.

Reads a DEF written after global placement, the floorplan data that
flow/floorplan.py wrote, the scan chain definition and the flow's make
settings. Prints one line for each check and exits 1 on any miss, or on
anything it cannot read.
"""

import argparse
import fnmatch
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from floorplan import read_lef_sizes  # noqa: E402

# utilization of the L-shaped core. After placement it is projected with the
# floorplan's growth allowance, which moves by a point or two with the repair
# that closing needs. After the final stage it is measured, and held tightly
UTILIZATION_TOLERANCE = {"placed": 0.02, "final": 0.005}
MACRO_GAP = 0.072

CHAINS = 16
CHAINS_PER_CLOCK = 4
CHAIN_SPREAD = 0.05
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M1", "M2", "M8", "M9"}
# the kit's minimum width of M5, in nm
M5_MIN_WIDTH_NM = 24
ORIENTATIONS = {"N": "R0", "FN": "MY"}
EDGE_TOLERANCE = 0.5


class Unreadable(Exception):
    pass


def parse_def(path):
    text = Path(path).read_text(errors="replace")
    design = {"rows": [], "components": {}, "pins": {}, "supply_layers": set(), "signal_layers": set(),
              "m5_even": [], "m5_shapes": 0}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no DIEAREA")
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, _, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component entry {entry.strip()[:80]}")
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            status, x, y, orient = placed.groups()
            design["components"][name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
        else:
            design["components"][name] = (master, "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"{path}: unparsed pin entry {entry.strip()[:80]}")
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            design["pins"][name.group(1)] = None
            continue
        lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
        cx, cy = (lx0 + lx1) / 2, (ly0 + ly1) / 2
        orient = place.group(4)
        rotate = {"N": (cx, cy), "S": (-cx, -cy), "E": (cy, -cx), "W": (-cy, cx),
                  "FN": (-cx, cy), "FS": (cx, -cy), "FE": (cy, cx), "FW": (-cy, -cx)}
        if orient not in rotate:
            raise Unreadable(f"{path}: pin {name.group(1)} has orientation {orient}")
        dx, dy = rotate[orient]
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1), (int(place.group(2)) + dx) / dbu, (int(place.group(3)) + dy) / dbu)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        # wires only, since a via names its lower layer and has one point;
        # the grid's DRCFILL patches pad its via stacks and may sit on any layer
        wire = (r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+) \d+((?: \+ \w+ \w+)*)"
                r" \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)")
        for layer, options, x0, y0, x1, y1 in re.findall(wire, section.group(1)):
            length = max(abs(int(x1) - int(x0)) if x1 != "*" else 0, abs(int(y1) - int(y0)) if y1 != "*" else 0)
            if "DRCFILL" in options and length / dbu <= 2.0:
                continue
            design["supply_layers"].add(layer)
        # the horizontal edges of each M5 supply shape: a path's length when it
        # runs east-west (special wires end flush at their points), its width
        # when it runs north-south
        path = (r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) M5 (\d+)(?: \+ \w+ \w+)*"
                r" \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
        for width, x0, y0, x1, y1 in re.findall(path, section.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            edge = abs(int(x1) - int(x0)) if y0 == y1 else int(width)
            design["m5_shapes"] += 1
            if edge and round(edge * 1000 / dbu) % (2 * M5_MIN_WIDTH_NM) == 0:
                design["m5_even"].append((int(x0) / dbu, int(y0) / dbu, edge * 1000 / dbu))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)", section.group(1)):
            design["signal_layers"].add(layer)
    return design


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def read_make_settings(paths):
    settings = {}
    pending = list(paths)
    seen = set()
    while pending:
        path = Path(pending.pop(0))
        if path in seen:
            continue
        seen.add(path)
        if not path.exists():
            raise Unreadable(f"{path}: missing")
        for line in path.read_text().splitlines():
            line = line.split("#", 1)[0].strip()
            match = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
            if match:
                name, operator, value = match.groups()
                if operator == "?=" and name in settings:
                    continue
                settings[name] = value.strip()
    return settings


def read_chains(path):
    chains = {}
    members = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            if len(words) != 6:
                raise Unreadable(f"{path}:{number}: unparsed chain line")
            index = int(words[1])
            chains[index] = {"scan_in": words[2], "scan_out": words[3], "clock": words[4], "length": int(words[5])}
            members[index] = []
        elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
            index = int(words[0])
            if index not in members:
                raise Unreadable(f"{path}:{number}: flop of chain {index} before its chain line")
            members[index].append(words[2].replace("\\", ""))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line")
    return chains, members


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.misses += 1


def edge_of(x, y, die, notch):
    near = lambda a, b: abs(a - b) <= EDGE_TOLERANCE
    if near(x, die["x0"]):
        return "west"
    if near(y, die["y0"]):
        return "south"
    if near(x, die["x1"]) and y <= notch["y0"] + EDGE_TOLERANCE:
        return "east"
    if near(y, die["y1"]) and x <= notch["x0"] + EDGE_TOLERANCE:
        return "north"
    if near(x, notch["x0"]) and y >= notch["y0"] - EDGE_TOLERANCE:
        return "notch_west"
    if near(y, notch["y0"]) and x >= notch["x0"] - EDGE_TOLERANCE:
        return "notch_south"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/vpu/placed.def")
    parser.add_argument("--stage", choices=sorted(UTILIZATION_TOLERANCE), default="placed",
                        help="placed: a DEF after global placement; final: the routed DEF")
    parser.add_argument("--floorplan", default="build/vpu/floorplan/floorplan.json")
    parser.add_argument("--chains", default="build/vpu/scan/scan_chains.txt")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "vpu.limits.toml"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    args = parser.parse_args()

    try:
        plan = json.loads(Path(args.floorplan).read_text())
        design = parse_def(args.def_file)
        sizes, classes = read_lef_sizes(Path(args.platform) / "lef")
        chains, members = read_chains(args.chains)
        floorplan_mk = Path(args.floorplan).parent / "floorplan.mk"
        settings = read_make_settings([args.config, floorplan_mk])
        limits = Path(args.limits).read_text()
    except (OSError, ValueError, KeyError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 1

    report = Report()
    die = plan["die"]
    notch = plan["notch"]
    core = plan["core"]
    halo = plan["macro_halo"]

    # outline: the L of the floorplan, not its bounding box
    want = [(plan["die_polygon"][i], plan["die_polygon"][i + 1]) for i in range(0, len(plan["die_polygon"]), 2)]
    same = sorted((round(x, 3), round(y, 3)) for x, y in design["die"]) == sorted((round(x, 3), round(y, 3)) for x, y in want)
    report.check("outline", same, f"die {design['die']}")
    in_notch = [r for r in design["rows"] if r[2] > notch["x0"] + 1e-3 and r[1] + 0.27 > notch["y0"] + 1e-3]
    report.check("notch", not in_notch, f"{len(in_notch)} rows reach into the notch from ({notch['x0']}, {notch['y0']})")

    # cells and macros
    macros = {}
    cell_area = 0.0
    spare_area = 0.0
    tap_area = 0.0
    unplaced = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            report.check("masters", False, f"{name} is of {master}, which no platform LEF defines")
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if classes.get(master) == "BLOCK":
            macros[name] = (master, status, x, y, orient, width, height)
        elif master.startswith("TAPCELL"):
            tap_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
            if name.startswith("spare_"):
                spare_area += width * height
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    # utilization of the L-shaped core
    l_area = polygon_area([(plan["core_polygon"][i], plan["core_polygon"][i + 1])
                           for i in range(0, len(plan["core_polygon"]), 2)])
    macro_area = sum(m[5] * m[6] for m in macros.values())
    growth = plan["area"]["tree_and_repair_growth"] if args.stage == "placed" else 0.0
    placed_util = (cell_area + tap_area + macro_area) / l_area
    projected = (cell_area * (1 + growth) + tap_area + macro_area) / l_area
    target = plan["area"]["utilization_target"]
    tolerance = UTILIZATION_TOLERANCE[args.stage]
    bbox_area = (core["x1"] - core["x0"]) * (core["y1"] - core["y0"])
    how = f"projected after +{growth:.1%} tree and repair" if args.stage == "placed" else "after the final stage"
    report.check("utilization", abs(projected - target) <= tolerance,
                 f"{projected:.2%} {how}, target {target:.0%} +-{tolerance:.1%}; cells {cell_area:.0f}, "
                 f"taps {tap_area:.0f}, macros {macro_area:.0f} um2 on the {l_area:.0f} um2 L core "
                 f"({(cell_area + tap_area + macro_area) / bbox_area:.1%} over its bounding box)")
    if spare_area:
        print(f"INFO utilization with spare cells {placed_util:.2%}, without "
              f"{(cell_area - spare_area + tap_area + macro_area) / l_area:.2%} ({spare_area:.1f} um2 of spare_* cells, "
              f"measured, no growth allowance)")

    # macros: found by master and bank name, R0 or MY, where the plan has them
    found = {}
    for name, macro in macros.items():
        parts = re.split(r"[/.]", name.replace("\\", ""))
        banks = [m["bank"] for m in plan["macros"] if f"u_{m['bank']}" in parts and m["master"] == macro[0]]
        if len(banks) != 1:
            report.check("macro names", False, f"{name} ({macro[0]}) matches {len(banks)} banks")
            continue
        found[banks[0]] = (name,) + macro
    report.check("macro count", len(found) == len(plan["macros"]) == len(macros),
                 f"{len(found)} of {len(plan['macros'])} banks found, {len(macros)} macros placed")
    boxes = {}
    for bank_plan in plan["macros"]:
        bank = bank_plan["bank"]
        if bank not in found:
            continue
        name, master, status, x, y, orient, width, height = found[bank]
        boxes[bank] = (x, y, x + width, y + height)
        report.check(f"macro {bank} orientation", orient in ORIENTATIONS,
                     f"{name} stands {orient} ({ORIENTATIONS.get(orient, 'turned')}), status {status}")
        report.check(f"macro {bank} fixed", status in ("FIXED", "FIRM"), f"{name} is {status}")
        moved = max(abs(x - bank_plan["x"]), abs(y - bank_plan["y"]))
        report.check(f"macro {bank} site", moved < 0.01 and ORIENTATIONS.get(orient) == bank_plan["orient"],
                     f"at ({x:.3f}, {y:.3f}) {orient}, planned ({bank_plan['x']:.3f}, {bank_plan['y']:.3f}) "
                     f"{bank_plan['orient']}")

    # channels in front of each pin side, and keep-outs around every macro
    for bank, (x0, y0, x1, y1) in boxes.items():
        orient = found[bank][5]
        pins_east = orient == "FN"
        if pins_east:
            limit = core["x1"] if y1 <= core["notch_y"] + 1e-6 else core["notch_x"]
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != bank and ox0 >= x1 - 1e-6 and oy0 < y1 and y0 < oy1:
                    limit = min(limit, ox0)
            channel = limit - x1
        else:
            limit = core["x0"]
            for other, (ox0, oy0, ox1, oy1) in boxes.items():
                if other != bank and ox1 <= x0 + 1e-6 and oy0 < y1 and y0 < oy1:
                    limit = max(limit, ox1)
            channel = x0 - limit
        report.check(f"macro {bank} channel", channel >= plan["min_channel"],
                     f"{channel:.2f} um free in front of the {'east' if pins_east else 'west'} pin side")

    # macros side by side abut or keep the wide-metal spacing of M4
    close = []
    for bank, (x0, y0, x1, y1) in boxes.items():
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other <= bank or not (oy0 < y1 - 1e-6 and y0 < oy1 - 1e-6):
                continue
            gap = max(ox0 - x1, x0 - ox1)
            if 1e-4 < gap < MACRO_GAP - 1e-4:
                close.append(f"{bank}-{other} {gap * 1000:.0f} nm")
    report.check("macro spacing", not close,
                 f"{len(close)} macro pairs closer than {MACRO_GAP * 1000:.0f} nm without abutting {close[:3]}")

    intruders = []
    keepout = {bank: (x0 - halo["x"] + 1e-3, y0 - halo["y"] + 1e-3, x1 + halo["x"] - 1e-3, y1 + halo["y"] - 1e-3)
               for bank, (x0, y0, x1, y1) in boxes.items()}
    for name, (master, status, x, y, orient) in design["components"].items():
        if classes.get(master) == "BLOCK" or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for bank, (kx0, ky0, kx1, ky1) in keepout.items():
            if x < kx1 and kx0 < x + width and y < ky1 and ky0 < y + height:
                intruders.append(f"{name} in {bank}")
    for row_x0, row_y, row_x1 in design["rows"]:
        for bank, (kx0, ky0, kx1, ky1) in keepout.items():
            if row_x0 < kx1 and kx0 < row_x1 and row_y < ky1 and ky0 < row_y + 0.27:
                intruders.append(f"row at ({row_x0}, {row_y}) in {bank}")
    report.check("keep-outs", not intruders,
                 f"{len(intruders)} cells or rows within {halo['x']} x {halo['y']} um of a macro {intruders[:3]}")

    # pins by interface
    placed_pins = dict(design["pins"])
    for group in plan["pins"]:
        edges = {"notch_west", "notch_south"} if group["edge"].startswith("notch") else {group["edge"]}
        names = sorted({n for n in placed_pins for p in group["ports"] if fnmatch.fnmatchcase(n, p)})
        wrong = []
        for name in names:
            pin = placed_pins.pop(name)
            if pin is None:
                wrong.append(f"{name} unplaced")
                continue
            layer, x, y = pin
            edge = edge_of(x, y, die, notch)
            if edge not in edges or layer not in SIGNAL_LAYERS:
                wrong.append(f"{name} on {edge} ({layer})")
        report.check(f"pins {group['interface']}", names and not wrong,
                     f"{len(names)} pins on {'/'.join(sorted(edges))}; {len(wrong)} elsewhere {wrong[:3]}")
    report.check("pins all", not placed_pins, f"{len(placed_pins)} ports in no interface {list(placed_pins)[:3]}")

    # scan chains
    lengths = [chains[i]["length"] for i in sorted(chains)]
    report.check("chain count", sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains, {CHAINS} wanted")
    if lengths:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        report.check("chain lengths", spread <= CHAIN_SPREAD,
                     f"{min(lengths)} to {max(lengths)} flops, {spread:.1%} apart, at most {CHAIN_SPREAD:.0%}")
    clocks = [f"{i}:{chains[i]['clock']}" for i in sorted(chains) if chains[i]["clock"] != f"shift_clk{i // CHAINS_PER_CLOCK}"]
    report.check("chain clocks", not clocks, f"{len(clocks)} chains off their shift clock {clocks[:3]}")
    short = [i for i in sorted(chains) if len(members[i]) != chains[i]["length"]]
    report.check("chain members", not short, f"chains whose flop list differs from their length: {short}")
    components = {name.replace("\\", "") for name in design["components"]}
    missing = [flop for i in sorted(members) for flop in members[i] if flop not in components]
    report.check("chain flops", not missing, f"{len(missing)} chain flops not in the placed design {missing[:3]}")

    # routing layers
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", low in SIGNAL_LAYERS and high == "M7",
                 f"MIN_ROUTING_LAYER {low}, MAX_ROUTING_LAYER {high}; signals on M1 to M7")
    locked = re.search(r'top_layer\s*=\s*"(\w+)"', limits), re.search(r'top_supply_layer\s*=\s*"(\w+)"', limits)
    report.check("routing limits", locked[0] and locked[1] and locked[0].group(1) == "M7" and locked[1].group(1) == "M9",
                 "sign-off limits name M7 for signals and M9 for supplies")
    extra = sorted(design["supply_layers"] - SUPPLY_LAYERS)
    report.check("supply layers", design["supply_layers"] and not extra,
                 f"supply wires on {sorted(design['supply_layers'])}; off M1, M2, M8 and M9: {extra}")
    # the kit's deck (M5.W.3): no horizontal edge of M5 as long as an even
    # multiple of M5's minimum width
    report.check("grid M5 widths", design["m5_shapes"] > 0 and not design["m5_even"],
                 f"{len(design['m5_even'])} of {design['m5_shapes']} M5 supply shapes have horizontal edges of an even "
                 f"multiple of {M5_MIN_WIDTH_NM} nm, first {design['m5_even'][:3]}")
    above = sorted(layer for layer in design["signal_layers"] if layer not in SIGNAL_LAYERS)
    report.check("signal layers", not above, f"signal wires above M7: {above}")

    print(f"{'FAIL' if report.misses else 'PASS'} floorplan: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
