#!/usr/bin/env python3
"""Derive the L-shaped outline, macro sites, pin edges and supply plan of vpu.

Reads the synthesized netlist and the platform LEFs, and writes floorplan.mk,
floorplan.json and floorplan_data.tcl (the same data for the layout scripts)
into the output folder.
"""

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

TOP = "vpu"

# outline targets. The outline was sized once, from release 1.0's netlist of
# r13-closure at 54% utilization, and is release 1.0's slot in the NPU
# floorplan: a core box of 233.550 x 155.790 um inside the die margin (die
# 237.870 x 160.110 um). Every netlist laid out in the slot keeps it, and the
# utilization is reported against it; a netlist's own size at 54% is printed
# beside it
UTILIZATION = 0.54
SLOT_CORE = (233.550, 155.790)
ASPECT = 1.5
NOTCH_WIDTH_SHARE = 1 / 3
NOTCH_HEIGHT_SHARE = 0.40

# growth from the scanned netlist to the routed one, as measured on
# r07-grid-fix: 7,783 um2 of routed cells (taps and fill not counted) from
# 7,281 um2 of scanned cells
TREE_AND_REPAIR_GROWTH = 0.069

# placement grid: rows of 0.27 um, sites of 0.054 um, M4 and M5 tracks on a
# 0.048 um pitch; 2.16 um is the smallest step common to all three
ROW = 0.270
SITE = 0.054
TRACK = 0.048
TRACK_OFFSET = 0.012
DIE_MARGIN = 2.160

# macros and their channels; macros side by side stand at least the wide-metal
# spacing of M4 apart, since their M1 to M4 obstructions are wide shapes
MIN_CHANNEL = 10.0
MACRO_GAP = 0.072
ROWS_HALO_X = 2.160
ROWS_HALO_Y = 1.080
TAP_DISTANCE = 25.0
BANKS = {
    "t0": "fakeram_256x64",
    "t1": "fakeram_256x64",
    "t2": "fakeram_256x64",
    "t3": "fakeram_256x64",
    "p0": "fakeram7_256x32",
    "p1": "fakeram7_256x32",
    "s0": "fakeram_256x128",
    "s1": "fakeram_256x128",
    "o0": "fakeram_256x128",
    "o1": "fakeram_256x128",
}

# supply; the standard cells' power is an estimate until the workload's run:
# 2.0 W/mm2 of placed cell area at 800 MHz (about 0.3 uW a cell)
CELL_POWER_DENSITY = 2.0
SUPPLY_V = 0.70
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
STRAP_PITCH = 3.125
STRAP_WIDTH = 0.96
RAIL_STRAP_WIDTH = 0.2
SRAM_STRAP_WIDTH = 0.3
FEED_STEP = 4.0

# pins: interface, edge, layer, port patterns (order is the order along the edge)
INTERFACES = [
    ("operation", "west", "M4", ["op_valid", "op_ready", "op_data*"]),
    ("tile", "notch_west", "M4", ["tile_valid", "tile_ready", "tile_data*"]),
    ("result", "south", "M5", ["res_valid", "res_ready", "res_data*"]),
    ("ring_scan_test", "north", "M5",
     ["clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_*", "ring_out_*",
      "scan_en", "test_mode", "scan_phase", "scan_in*", "scan_out*"]),
]


def fail(message):
    sys.stderr.write(f"floorplan: {message}\n")
    sys.exit(1)


def snap_down(value, step, offset=0.0):
    return round(math.floor((value - offset) / step + 1e-9) * step + offset, 4)


def snap_up(value, step, offset=0.0):
    return round(math.ceil((value - offset) / step - 1e-9) * step + offset, 4)


def snap_near(value, step):
    return round(round(value / step) * step, 4)


def read_lef_sizes(lef_dir):
    sizes = {}
    classes = {}
    for path in sorted(Path(lef_dir).glob("*.lef")):
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif macro and words[0] == "SIZE" and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and len(words) > 1:
                classes.setdefault(macro, words[1])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not sizes:
        fail(f"no LEF macros found in {lef_dir}")
    return sizes, classes


def read_netlist(path, masters):
    """Return {master: count} of the flattened top, expanding submodules."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        counts = {}
        instances = []
        for statement in body.split(";"):
            words = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, flags=re.S)
            if not words:
                continue
            master = words.group(1).lstrip("\\")
            if master in ("input", "output", "inout", "wire", "reg", "assign", "module",
                          "parameter", "localparam", "supply0", "supply1", "tri", "logic"):
                continue
            counts[master] = counts.get(master, 0) + 1
            instances.append((master, words.group(2).lstrip("\\")))
        modules[name] = (counts, instances)
    if TOP not in modules:
        fail(f"{path} defines no module {TOP}")

    flat = {}
    paths = []

    def expand(module, prefix, depth):
        if depth > 64:
            fail(f"hierarchy of {path} is deeper than 64 levels")
        for master, instance in modules[module][1]:
            full = f"{prefix}{instance}"
            if master in modules:
                expand(master, full + "/", depth + 1)
            elif master in masters:
                flat[master] = flat.get(master, 0) + 1
                paths.append((master, full))
            else:
                fail(f"{path}: instance {full} of {master}, which is neither a module nor a LEF cell")

    expand(TOP, "", 0)
    return flat, paths


def find_banks(paths):
    found = {}
    for master, full in paths:
        if master not in BANKS.values():
            continue
        parts = re.split(r"[/.]", full)
        names = [bank for bank in BANKS if f"u_{bank}" in parts]
        if len(names) != 1 or BANKS[names[0]] != master:
            fail(f"macro {full} ({master}) matches no bank u_t0..u_o1 of its master")
        if names[0] in found:
            fail(f"bank u_{names[0]} is instantiated twice ({found[names[0]]}, {full})")
        found[names[0]] = full
    missing = sorted(set(BANKS) - set(found))
    if missing:
        fail("no macro for bank(s) " + ", ".join("u_" + name for name in missing))
    return found


def scan_twin(master, sizes):
    match = re.match(r"^DFF([HL])Q(?:N)?x(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    edge, drive, flavour = match.groups()
    for candidate in (drive, "1"):
        twin = f"SDF{edge}x{candidate}_ASAP7_75t_{flavour}"
        if twin in sizes:
            return twin
    return None


def row_segments(core, macros, y):
    """Free x intervals of a row at height y (row spans y..y+ROW)."""
    x0, x1 = core["x0"], core["x1"]
    if y + ROW > core["notch_y"] + 1e-6:
        x1 = core["notch_x"]
    blocked = []
    for macro in macros:
        if macro["y"] - ROWS_HALO_Y < y + ROW and y < macro["y"] + macro["h"] + ROWS_HALO_Y:
            blocked.append((macro["x"] - ROWS_HALO_X, macro["x"] + macro["w"] + ROWS_HALO_X))
    blocked.sort()
    segments = []
    start = x0
    for left, right in blocked:
        if left > start:
            segments.append((start, min(left, x1)))
        start = max(start, right)
    if start < x1:
        segments.append((start, x1))
    return [(a, b) for a, b in segments if b - a > 0]


def estimate_taps(core, macros, tap_area):
    count = 0
    rows = int(round((core["y1"] - core["y0"]) / ROW))
    for index in range(rows):
        y = core["y0"] + index * ROW
        for left, right in row_segments(core, macros, y):
            count += 2 + int((right - left) / (2 * TAP_DISTANCE))
    return count, count * tap_area


def place_macros(core, sizes):
    """Macro boxes in die coordinates, from the data flow."""
    def box(bank, x, y, orient):
        width, height = sizes[BANKS[bank]]
        pin_side = "west" if orient == "R0" else "east"
        return {"bank": bank, "master": BANKS[bank], "x": x, "y": y, "w": width,
                "h": height, "orient": orient, "pin_side": pin_side}

    # pins on M4 tracks: R0 puts the pin column at x, MY at x + w
    def x_r0(x, down=True):
        return (snap_down if down else snap_up)(x, TRACK)

    def x_my(x, width, down=True):
        shift = (width - 0.024) % TRACK
        return round((snap_down if down else snap_up)(x + shift, TRACK) - shift, 4)

    tall = sizes["fakeram_256x128"][0]
    tile_w = sizes["fakeram_256x64"][0]
    param_w = sizes["fakeram7_256x32"][0]
    short_h = sizes["fakeram_256x64"][1]
    y_south = snap_up(core["y0"], TRACK)
    y_north = snap_down(core["y1"] - short_h, TRACK)

    macros = []

    # south band: S0 | lane array | S1 O0 | result channel | O1
    o1_x = x_r0(core["x1"] - tall)
    o0_x = x_my(core["notch_x"], tall, down=False)
    s1_x = x_r0(o0_x - tall - MACRO_GAP)
    s0_x = x_my(core["x0"], tall, down=False)
    macros.append(box("s0", s0_x, y_south, "MY"))
    macros.append(box("s1", s1_x, y_south, "R0"))
    macros.append(box("o0", o0_x, y_south, "MY"))
    macros.append(box("o1", o1_x, y_south, "R0"))

    # north-west block: two clusters, pair B and P1 to the west, pair A and
    # P0 beside the notch; each tile pair faces across one channel and each
    # parameter bank faces its own
    fixed = 2 * (2 * tile_w + param_w)
    channel = (core["notch_x"] - core["x0"] - fixed) / 4
    x = core["x0"]
    for even, odd, param in (("t2", "t3", "p1"), ("t0", "t1", "p0")):
        even_x = x_my(x, tile_w, down=False)
        macros.append(box(even, even_x, y_north, "MY"))
        odd_x = x_r0(even_x + tile_w + channel, down=False)
        macros.append(box(odd, odd_x, y_north, "R0"))
        param_x = x_my(odd_x + tile_w, param_w, down=False)
        macros.append(box(param, param_x, y_north, "MY"))
        x = param_x + param_w + channel
    return macros, channel


def channels(core, macros):
    """Free distance in front of each macro's pin side."""
    result = {}
    for macro in macros:
        y0, y1 = macro["y"], macro["y"] + macro["h"]
        if macro["pin_side"] == "east":
            edge = macro["x"] + macro["w"]
            limit = core["x1"] if y1 <= core["notch_y"] + 1e-6 else core["notch_x"]
            for other in macros:
                if other is not macro and other["x"] >= edge - 1e-6 and other["y"] < y1 and y0 < other["y"] + other["h"]:
                    limit = min(limit, other["x"])
            result[macro["bank"]] = round(limit - edge, 3)
        else:
            edge = macro["x"]
            limit = core["x0"]
            for other in macros:
                right = other["x"] + other["w"]
                if other is not macro and right <= edge + 1e-6 and other["y"] < y1 and y0 < other["y"] + other["h"]:
                    limit = max(limit, right)
            result[macro["bank"]] = round(edge - limit, 3)
    return result


def pin_segments(die, core, macros):
    """Stretches of each edge open to pins, clear of macros and keep-outs."""
    margin = 2.0
    west_stack = sorted((m for m in macros if m["x"] <= core["x0"] + 0.1), key=lambda m: m["y"])
    low = max(m["y"] + m["h"] for m in west_stack if m["y"] < core["notch_y"]) + ROWS_HALO_Y + margin
    high = min(m["y"] for m in west_stack if m["y"] > core["notch_y"]) - ROWS_HALO_Y - margin
    segments = {"west": [[low, high]]}

    segments["notch_west"] = [[core["notch_y"] + margin, die["y1"] - margin]]

    o0 = next(m for m in macros if m["bank"] == "o0")
    o1 = next(m for m in macros if m["bank"] == "o1")
    segments["south"] = [[o0["x"] + o0["w"] + ROWS_HALO_X + margin, o1["x"] - ROWS_HALO_X - margin]]

    north = []
    tops = sorted((m for m in macros if m["y"] > core["notch_y"]), key=lambda m: m["x"])
    start = core["x0"]
    for macro in tops:
        if macro["x"] - start > 2 * (ROWS_HALO_X + margin):
            north.append([start + ROWS_HALO_X + margin, macro["x"] - ROWS_HALO_X - margin])
        start = max(start, macro["x"] + macro["w"])
    if core["notch_x"] - start > 2 * (ROWS_HALO_X + margin):
        north.append([start + ROWS_HALO_X + margin, core["notch_x"] - margin])
    segments["north"] = north
    return {edge: [[round(a, 3), round(b, 3)] for a, b in spans] for edge, spans in segments.items()}


def supply_plan(die, core):
    """Bumps on the 50 um grid, checkerboard VDD and VSS, and M8/M9 straps."""
    width, height = die["x1"], die["y1"]
    columns = int((width - PAD_SIZE) // BUMP_PITCH) + 1
    rows = int((height - PAD_SIZE) // BUMP_PITCH) + 1
    x_first = round((width - (columns - 1) * BUMP_PITCH) / 2, 3)
    y_first = round((height - (rows - 1) * BUMP_PITCH) / 2, 3)
    half = PAD_SIZE / 2
    bumps = []
    for column in range(columns):
        for row in range(rows):
            x = x_first + column * BUMP_PITCH
            y = y_first + row * BUMP_PITCH
            in_notch = x + half > die["notch_x"] and y + half > die["notch_y"]
            if x - half < 0 or y - half < 0 or x + half > width or y + half > height or in_notch:
                continue
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            bumps.append({"net": net, "x": round(x, 3), "y": round(y, 3)})

    # straps: each net repeats every STRAP_PITCH, VDD a quarter pitch and half
    # a strap west of every bump column and VSS half a pitch east of VDD, so
    # each pad covers straps of both nets. These are the centres that the
    # grid builds; a grid half a strap further east (VDD a plain quarter
    # pitch west) raised the VDD estimate from 0.83% to 1.36%
    half_pitch = math.floor(STRAP_PITCH / 2 * 1000) / 1000
    offset_vdd = round((x_first - half_pitch / 2 - STRAP_WIDTH / 2) % STRAP_PITCH, 3)
    offset_vss = round((offset_vdd + half_pitch) % STRAP_PITCH, 3)

    # the grid builder puts a strap's centre on an even nanometre
    def centers(offset, edge):
        first = offset
        while first - STRAP_WIDTH / 2 < edge:
            first += STRAP_PITCH
        return math.floor(first * 500 + 1e-6) / 500

    straps = {
        "M9": {"width": STRAP_WIDTH, "pitch": STRAP_PITCH,
               "VDD": round(centers(offset_vdd, core["x0"]), 3), "VSS": round(centers(offset_vss, core["x0"]), 3)},
        "M8": {"width": RAIL_STRAP_WIDTH, "sram_width": SRAM_STRAP_WIDTH, "over": "M2 rails and SRAM M4 stripes"},
    }

    # every pad must cover at least one M9 strap of its net wholly; the feed
    # points themselves are read from the built grid by flow/pdn.tcl
    vsrc = {"VDD": [], "VSS": []}
    for bump in bumps:
        first = straps["M9"][bump["net"]]
        k = math.ceil((bump["x"] - half + STRAP_WIDTH / 2 - first) / STRAP_PITCH - 1e-9)
        x = first + k * STRAP_PITCH
        covered = 0
        while x + STRAP_WIDTH / 2 <= bump["x"] + half + 1e-9:
            covered += 1
            x += STRAP_PITCH
        if covered == 0:
            fail(f"no {bump['net']} M9 strap lies under the pad at {bump['x']} {bump['y']}")
        bump["straps"] = covered
        vsrc[bump["net"]].append([bump["x"], bump["y"], PAD_SIZE])
    return bumps, straps, vsrc


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".") if value != int(value) else f"{value:.1f}"
    text = str(value)
    return text if re.fullmatch(r"[\w.\-+*\[\]:/]+", text) and "[" not in text else "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist of vpu")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--out", default="build/vpu/floorplan")
    args = parser.parse_args()

    repo = Path(__file__).resolve().parent.parent
    sizes, classes = read_lef_sizes(Path(args.platform) / "lef")
    flat, paths = read_netlist(args.netlist, sizes)
    banks = find_banks(paths)

    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in flat.items() if classes.get(m) == "BLOCK")
    cells = {m: n for m, n in flat.items() if classes.get(m) != "BLOCK"}
    cell_count = sum(cells.values())
    cell_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in cells.items())
    flops = 0
    scan_area = 0.0
    for master, count in cells.items():
        twin = scan_twin(master, sizes)
        if twin:
            flops += count
            scan_area += count * (sizes[twin][0] * sizes[twin][1] - sizes[master][0] * sizes[master][1])
    scanned_area = cell_area + scan_area
    final_area = scanned_area * (1 + TREE_AND_REPAIR_GROWTH)
    tap_master = next((m for m in sizes if m.startswith("TAPCELL_ASAP7_75t_R")), None)
    if not tap_master:
        fail("no TAPCELL_ASAP7_75t_R in the platform LEFs")
    tap_area_each = sizes[tap_master][0] * sizes[tap_master][1]

    # outline: the slot's core box; the box that this netlist alone would
    # take at the target utilization is solved for the record
    tap_area = 0.0
    for _ in range(4):
        core_area = (final_area + tap_area + macro_area) / UTILIZATION
        own_height = snap_near(math.sqrt(core_area / (ASPECT * (1 - NOTCH_WIDTH_SHARE * NOTCH_HEIGHT_SHARE))), ROW)
        own_width = snap_near(ASPECT * own_height, SITE)
        width, height = SLOT_CORE
        notch_w = snap_near(width * NOTCH_WIDTH_SHARE, SITE)
        notch_h = snap_near(height * NOTCH_HEIGHT_SHARE, ROW)
        core = {"x0": DIE_MARGIN, "y0": DIE_MARGIN,
                "x1": round(DIE_MARGIN + width, 4), "y1": round(DIE_MARGIN + height, 4),
                "notch_x": round(DIE_MARGIN + width - notch_w, 4),
                "notch_y": round(DIE_MARGIN + height - notch_h, 4)}
        macros, channel = place_macros(core, sizes)
        taps, tap_area = estimate_taps(core, macros, tap_area_each)
    l_area = width * height - notch_w * notch_h
    die = {"x0": 0.0, "y0": 0.0, "x1": round(width + 2 * DIE_MARGIN, 4), "y1": round(height + 2 * DIE_MARGIN, 4),
           "notch_x": round(core["notch_x"] + DIE_MARGIN, 4), "notch_y": round(core["notch_y"] + DIE_MARGIN, 4)}
    planned_util = (final_area + tap_area + macro_area) / l_area
    placed_util = (scanned_area + tap_area + macro_area) / l_area

    print(f"cells {cell_count}, {cell_area:.0f} um2; {flops} flops add {scan_area:.0f} um2 of scan; "
          f"+{TREE_AND_REPAIR_GROWTH:.0%} tree and repair gives {final_area:.0f} um2; "
          f"{taps} taps {tap_area:.0f} um2; macros {macro_area:.0f} um2")
    print(f"at {UTILIZATION:.0%} this netlist alone would take a core of {own_width:.3f} x {own_height:.3f} um; "
          f"the slot's core is {width:.3f} x {height:.3f} um")
    print(f"die {die['x1']:.3f} x {die['y1']:.3f} um, core {width:.3f} x {height:.3f} um "
          f"(aspect {width / height:.3f}), notch {notch_w:.3f} x {notch_h:.3f} um "
          f"({notch_w / width:.3f} of the width, {notch_h / height:.3f} of the height)")
    print(f"L core {l_area:.0f} um2, utilization {planned_util:.1%} planned, {placed_util:.1%} expected at placement; "
          f"tile channels {channel:.2f} um")

    # fit of the banks (84 um in the south band, 42 um in the north-west block)
    problems = []
    south_band = core["notch_y"] - core["y0"]
    north_block = core["y1"] - core["notch_y"]
    tall_h = sizes["fakeram_256x128"][1]
    short_h = sizes["fakeram_256x64"][1]
    if south_band < tall_h + ROWS_HALO_Y:
        problems.append(f"south band is {south_band:.2f} um high; the {tall_h:.0f} um banks need {tall_h + ROWS_HALO_Y:.2f}")
    if north_block < short_h + MIN_CHANNEL:
        problems.append(f"north-west block is {north_block:.2f} um high; the {short_h:.0f} um banks need "
                        f"{short_h + MIN_CHANNEL:.2f} to open their channels south")
    for macro in macros:
        if macro["y"] + macro["h"] > core["notch_y"] + 1e-6 and macro["y"] < core["notch_y"] and macro["x"] + macro["w"] > core["notch_x"]:
            problems.append(f"bank {macro['bank']} reaches into the notch")
        if macro["x"] < core["x0"] - 1e-6 or macro["x"] + macro["w"] > core["x1"] + 1e-6 or macro["y"] + macro["h"] > core["y1"] + 1e-6:
            problems.append(f"bank {macro['bank']} lies outside the core")
    free = channels(core, macros)
    for bank, distance in sorted(free.items()):
        if distance < MIN_CHANNEL:
            problems.append(f"bank {bank} has a {distance:.2f} um channel in front of its pins, below {MIN_CHANNEL:.0f}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if (first["x"] < second["x"] + second["w"] - 1e-6 and second["x"] < first["x"] + first["w"] - 1e-6
                    and first["y"] < second["y"] + second["h"] - 1e-6 and second["y"] < first["y"] + first["h"] - 1e-6):
                problems.append(f"banks {first['bank']} and {second['bank']} overlap")
    if problems:
        fail("the banks do not fit the outline:\n  " + "\n  ".join(problems))

    segments = pin_segments(die, core, macros)
    for edge, spans in segments.items():
        if not spans or any(b - a < 4 for a, b in spans):
            fail(f"edge {edge} has no usable stretch for pins: {spans}")
    bumps, straps, vsrc = supply_plan(die, core)

    die_polygon = [die["x0"], die["y0"], die["x1"], die["y0"], die["x1"], die["notch_y"],
                   die["notch_x"], die["notch_y"], die["notch_x"], die["y1"], die["x0"], die["y1"]]
    core_polygon = [core["x0"], core["y0"], core["x1"], core["y0"], core["x1"], core["notch_y"],
                    core["notch_x"], core["notch_y"], core["notch_x"], core["y1"], core["x0"], core["y1"]]

    data = {
        "generated_by": "flow/floorplan.py",
        "netlist": str(args.netlist),
        "area": {
            "cells": cell_count, "cell_area_um2": round(cell_area, 1), "flops": flops,
            "scan_growth_um2": round(scan_area, 1), "scanned_cell_area_um2": round(scanned_area, 1),
            "tree_and_repair_growth": TREE_AND_REPAIR_GROWTH, "final_cell_area_um2": round(final_area, 1),
            "taps": taps, "tap_area_um2": round(tap_area, 1), "macro_area_um2": round(macro_area, 1),
            "core_area_um2": round(l_area, 1), "bbox_core_area_um2": round(width * height, 1),
            "utilization_target": UTILIZATION, "utilization_planned": round(planned_util, 4),
            "utilization_placed_expected": round(placed_util, 4),
        },
        "die": die, "core": core, "die_polygon": die_polygon, "core_polygon": core_polygon,
        "notch": {"x0": die["notch_x"], "y0": die["notch_y"], "x1": die["x1"], "y1": die["y1"],
                  "width_share": round(notch_w / width, 4), "height_share": round(notch_h / height, 4)},
        "aspect": round(width / height, 4),
        "macro_halo": {"x": ROWS_HALO_X, "y": ROWS_HALO_Y}, "min_channel": MIN_CHANNEL,
        "tile_channel": round(channel, 3),
        "macros": macros, "channels": free,
        "pins": [{"interface": name, "edge": edge, "layer": layer, "ports": ports, "spans": segments[edge]}
                 for name, edge, layer, ports in INTERFACES],
        "routing": {"min_layer": "M2", "max_layer": "M7", "supply_layers": ["M1", "M2", "M8", "M9"]},
        "supply": {"volts": SUPPLY_V, "cell_power_density_w_mm2": CELL_POWER_DENSITY,
                   "cell_mw": round(final_area * CELL_POWER_DENSITY * 1e-3, 2), "bump_pitch": BUMP_PITCH, "pad_size": PAD_SIZE, "feed_step": FEED_STEP,
                   "bumps": bumps, "straps": straps, "vsrc": vsrc},
        "banks": banks,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(data, indent=1) + "\n")

    tcl = ["# generated by flow/floorplan.py from " + str(args.netlist)]
    for key in ("die", "core", "notch", "macro_halo", "supply"):
        tcl.append(f"set floorplan_{key} {tcl_value(data[key])}")
    tcl.append(f"set floorplan_die_polygon {tcl_value(die_polygon)}")
    tcl.append(f"set floorplan_core_polygon {tcl_value(core_polygon)}")
    tcl.append(f"set floorplan_macros {tcl_value(macros)}")
    tcl.append(f"set floorplan_pins {tcl_value(data['pins'])}")
    tcl.append(f"set floorplan_banks {tcl_value(BANKS)}")
    (out / "floorplan_data.tcl").write_text("\n".join(tcl) + "\n")

    for net in ("VDD", "VSS"):
        lines = [f"{x:.3f},{y:.3f},{size:.1f},{SUPPLY_V if net == 'VDD' else 0.0:.2f}" for x, y, size in vsrc[net]]
        (out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")

    flow = repo / "flow"
    make = [
        "# generated by flow/floorplan.py from " + str(args.netlist),
        "export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die_polygon),
        "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core_polygon),
        f"export FLOORPLAN_DATA = {(out / 'floorplan_data.tcl').resolve()}",
        f"export FOOTPRINT_TCL = {flow / 'floorplan.tcl'}",
        f"export MACRO_PLACEMENT_TCL = {flow / 'macro_place.tcl'}",
        f"export IO_CONSTRAINTS = {flow / 'pin_place.tcl'}",
        f"export PDN_TCL = {flow / 'pdn.tcl'}",
        f"export MACRO_ROWS_HALO_X = {ROWS_HALO_X}",
        f"export MACRO_ROWS_HALO_Y = {ROWS_HALO_Y}",
        f"export MIN_ROUTING_LAYER = {data['routing']['min_layer']}",
        f"export MAX_ROUTING_LAYER = {data['routing']['max_layer']}",
    ]
    (out / "floorplan.mk").write_text("\n".join(make) + "\n")

    print(f"{len(bumps)} bumps")
    print(f"wrote {out}/floorplan.mk, floorplan.json, floorplan_data.tcl, VDD.vsrc, VSS.vsrc")


if __name__ == "__main__":
    main()
