#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

MAX_DISTANCE_UM = 20.0
ROW_HEIGHT = 0.27
MINIMUM_SET = {"NAND2": 2, "NOR2": 2, "INV": 2, "AOI22": 1, "OAI22": 1}
FLOP = "SDFH"
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")
SPARE_NAME = re.compile(r"^spare_c(\d+)_\w+$")
PLACED_STATUS = {"FIXED", "LOCKED", "FIRM"}


class Unreadable(Exception):
    pass


def kind_of(master):
    match = re.match(r"^([A-Z]+\d*)x", master)
    return match.group(1) if match else master


def is_tie(master):
    return master.startswith(("TIELO", "TIEHI"))


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("MACRO ") and len(words) > 1:
                macro = words[1]
                macros[macro] = {"class": None, "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macros[macro]["class"] is None and pin is None:
                macros[macro]["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macros[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[macro]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not macros:
        raise Unreadable("no LEF macros read")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
        # the kit's tie cells give their one signal pin no direction
        for pin in macro["pins"].values():
            if pin["direction"] is None and pin["use"] == "SIGNAL" and is_tie(name):
                pin["direction"] = "OUTPUT"
    return macros


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {name} section")
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise Unreadable(f"{path}: {name} declares {match.group(1)} entries, {len(entries)} read")
    return entries


def parse_def(path, all_nets):
    """Components of a DEF, and the connections of its nets: every net when
    all_nets is set, else only those that touch a spare cell."""
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise Unreadable(f"{path}: no UNITS")
    dbu = int(match.group(1))
    components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unparsed component {entry.strip()[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placed:
            status, x, y, orient = placed.groups()
            components[words[1]] = (words[2], status, int(x), int(y), orient)
        else:
            components[words[1]] = (words[2], "UNPLACED", None, None, None)
    nets = {}
    for entry in section(text, "NETS", path):
        if not all_nets and "spare_" not in entry:
            continue
        head = entry.split(" + ", 1)[0].split("\n+", 1)[0]
        words = head.split()
        if not words or words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unparsed net {entry.strip()[:80]}")
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return {"dbu": dbu, "components": components, "nets": nets}


def read_report(path):
    head = {}
    cells = {}
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("name master x y orient cluster")
    except ValueError:
        raise Unreadable(f"{path}: no cell table")
    for number, line in enumerate(lines[:start], 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: unparsed line")
        head[words[0]] = words[1]
    for number, line in enumerate(lines[start + 1:], start + 2):
        words = line.split()
        if len(words) != 6 or not SPARE_NAME.match(words[0]):
            raise Unreadable(f"{path}:{number}: unparsed line")
        name, master, x, y, orient, cluster = words
        if int(SPARE_NAME.match(name).group(1)) != int(cluster):
            raise Unreadable(f"{path}:{number}: {name} is listed in cluster {cluster}")
        cells[name] = (master, int(x), int(y), orient, int(cluster))
    for key in ("pitch_um", "clusters", "flop_every", "flops", "cells", "area_um2", "dbu_per_um"):
        if key not in head:
            raise Unreadable(f"{path}: no {key} in the head")
    if not cells or len(cells) != int(head["cells"]):
        raise Unreadable(f"{path}: {len(cells)} cells listed, the head says {head['cells']}")
    head["dbu"] = int(head["dbu_per_um"])
    return head, cells


def box_of(component, macros, dbu):
    master, status, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def overlaps(a, b, margin=1e-4):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.misses += 1


def keepouts(plan):
    halo = plan["macro_halo"]
    core = plan["core"]
    boxes = {m["bank"]: (m["x"], m["y"], m["x"] + m["w"], m["y"] + m["h"]) for m in plan["macros"]}
    areas = {f"macro {bank} and its first rows": (x0 - halo["x"] - ROW_HEIGHT, y0 - halo["y"] - ROW_HEIGHT,
                                                  x1 + halo["x"] + ROW_HEIGHT, y1 + halo["y"] + ROW_HEIGHT)
             for bank, (x0, y0, x1, y1) in boxes.items()}
    areas["strip"] = (boxes["s1"][0] - halo["x"], max(boxes["s1"][3], boxes["o0"][3]) + halo["y"],
                      boxes["o0"][2] + halo["x"], core["notch_y"])
    return areas


def in_core(box, core):
    if box[0] < core["x0"] - 1e-4 or box[1] < core["y0"] - 1e-4 or box[2] > core["x1"] + 1e-4 or box[3] > core["y1"] + 1e-4:
        return False
    return not (box[2] > core["notch_x"] + 1e-4 and box[3] > core["notch_y"] + 1e-4)


def clusters_of(spares, components, macros, dbu):
    clusters = {}
    for name in spares:
        if name not in components:
            continue
        cluster = int(SPARE_NAME.match(name).group(1))
        clusters.setdefault(cluster, {"cells": [], "box": None})
        entry = clusters[cluster]
        entry["cells"].append((name, components[name][0]))
        if components[name][2] is None:
            continue
        box = box_of(components[name], macros, dbu)
        old = entry["box"] or box
        entry["box"] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    return clusters


def whole(cells, cluster, flop_every):
    counts = {}
    for name, master in cells:
        counts[kind_of(master)] = counts.get(kind_of(master), 0) + 1
    missing = [f"{kind} {count - counts.get(kind, 0)}" for kind, count in MINIMUM_SET.items() if counts.get(kind, 0) < count]
    if not any(is_tie(master) for _, master in cells):
        missing.append("tie cell")
    if cluster % flop_every == 0 and not counts.get(FLOP):
        missing.append("scan flop")
    return missing


def ungated_leaves(layout, macros):
    """Ungated leaves of each quarter's clock: {quarter: [(net, points)]}."""
    components = layout["components"]
    nets = layout["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    leaves = {}
    for quarter in range(4):
        roots = [net for (inst, pin), net in pin_net.items()
                 if pin == "Y" and re.search(rf"(^|[./])u_quarter_mux_{quarter}[./]u_mux$", inst.replace("\\", ""))]
        if len(roots) != 1:
            raise Unreadable(f"quarter {quarter}: {len(roots)} nets driven by a quarter multiplexer {quarter}")
        found = []
        pending = [roots[0]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            reaches_flop = False
            for inst, pin in nets[net]:
                if inst == "PIN" or inst not in components:
                    continue
                master = components[inst][0]
                if master not in macros:
                    raise Unreadable(f"{inst} is of {master}, which no LEF defines")
                direction = macros[master]["pins"].get(pin, {}).get("direction")
                if direction != "INPUT":
                    continue
                if master.startswith(("DFF", "SDF")) and pin == "CLK":
                    reaches_flop = True
                elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                    for out, info in macros[master]["pins"].items():
                        if info["direction"] == "OUTPUT" and (inst, out) in pin_net:
                            pending.append(pin_net[(inst, out)])
            if reaches_flop:
                points = [centre(box_of(components[inst], macros, layout["dbu"]))
                          for inst, pin in nets[net] if inst in components and components[inst][2] is not None]
                found.append((net, points))
        if not found:
            raise Unreadable(f"quarter {quarter}: no ungated leaf from {roots[0]}")
        leaves[quarter] = found
    return leaves


def nearest_leaf(point, leaves):
    best = (math.inf, None)
    for net, points in leaves:
        for other in points:
            distance = math.hypot(point[0] - other[0], point[1] - other[1])
            if distance < best[0]:
                best = (distance, net)
    return best


def check_layout(path, layout, head, inserted, plan, macros, report):
    components = layout["components"]
    dbu = layout["dbu"]
    if dbu != head["dbu"]:
        raise Unreadable(f"{path}: {dbu} dbu per um, the report has {head['dbu']}")
    tag = Path(path).name
    spares = sorted(name for name in components if name.startswith("spare_"))

    # against the insertion
    removed = sorted(set(inserted) - set(spares))
    added = sorted(set(spares) - set(inserted))
    report.check(f"{tag} spare names", not removed and not added,
                 f"{len(spares)} spare cells, {len(inserted)} inserted; missing {removed[:3]}, not inserted {added[:3]}")
    changed = []
    loose = []
    for name in sorted(set(spares) & set(inserted)):
        master, status, x, y, orient = components[name]
        want_master, want_x, want_y, want_orient, _ = inserted[name]
        if master != want_master:
            changed.append(f"{name} is {master}, inserted {want_master}")
        elif (x, y) != (want_x, want_y) or orient != {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}.get(want_orient, want_orient):
            changed.append(f"{name} at ({x}, {y}) {orient}, inserted ({want_x}, {want_y}) {want_orient}")
        if status not in PLACED_STATUS:
            loose.append(f"{name} {status}")
    report.check(f"{tag} spare places", not changed, f"{len(changed)} spares moved, turned or resized {changed[:3]}")
    report.check(f"{tag} spare status", not loose, f"{len(loose)} spares neither FIXED nor LOCKED {loose[:3]}")

    # clusters against the plan
    clusters = clusters_of(spares, components, macros, dbu)
    flop_every = int(head["flop_every"])
    short = {cluster: whole(entry["cells"], cluster, flop_every) for cluster, entry in clusters.items()}
    short = {cluster: missing for cluster, missing in short.items() if missing}
    planned = int(head["clusters"])
    report.check(f"{tag} clusters", len(clusters) == planned and sorted(clusters) == list(range(planned)),
                 f"{len(clusters)} clusters, {planned} inserted")
    report.check(f"{tag} cluster contents", not short,
                 f"{len(short)} clusters short of two NAND2, two NOR2, two INV, AOI22, OAI22, a tie cell "
                 f"and a scan flop in every {flop_every}: {sorted(short.items())[:3]}")
    flops = sum(1 for name in spares if kind_of(components[name][0]) == FLOP)
    area = sum(macros[components[name][0]]["size"][0] * macros[components[name][0]]["size"][1] for name in spares)
    print(f"INFO {tag} spares: {len(clusters)} clusters, {flops} flops, {len(spares)} cells, {area:.2f} um2")

    # sites: inside the L, outside the keep-outs, clear of every other cell
    core = plan["core"]
    areas = keepouts(plan)
    bad = []
    boxes = {}
    for name in spares:
        if components[name][2] is None:
            bad.append(f"{name} unplaced")
            continue
        box = boxes[name] = box_of(components[name], macros, dbu)
        if not in_core(box, core):
            bad.append(f"{name} outside the core")
        for what, keepout in areas.items():
            if overlaps(box, keepout):
                bad.append(f"{name} in {what}")
        if abs((box[1] - core["y0"]) / ROW_HEIGHT - round((box[1] - core["y0"]) / ROW_HEIGHT)) > 1e-3:
            bad.append(f"{name} off the rows")
    bins = {}
    for name, component in components.items():
        if component[2] is None or macros.get(component[0], {}).get("class") == "BLOCK":
            continue
        box = box_of(component, macros, dbu)
        for bx in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for by in range(int(box[1] // 10), int(box[3] // 10) + 1):
                bins.setdefault((bx, by), []).append((name, box))
    for name, box in boxes.items():
        others = {other for bx in range(int(box[0] // 10), int(box[2] // 10) + 1)
                  for by in range(int(box[1] // 10), int(box[3] // 10) + 1)
                  for other, other_box in bins.get((bx, by), []) if other != name and overlaps(box, other_box)}
        bad.extend(f"{name} overlaps {other}" for other in sorted(others))
    report.check(f"{tag} spare sites", not bad, f"{len(bad)} misplaced spares {bad[:3]}")

    # ties and open outputs
    nets = layout["nets"]
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    untied = []
    driven = []
    for name in spares:
        master = components[name][0]
        cluster = int(SPARE_NAME.match(name).group(1))
        for pin, info in macros[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            others = [p for p in nets.get(net, []) if p != (name, pin)]
            if info["direction"] == "OUTPUT" and not is_tie(master):
                if others:
                    driven.append(f"{name}/{pin} drives {net}")
            elif info["direction"] == "INPUT":
                ties = [inst for inst, _ in others if inst in components and is_tie(components[inst][0])]
                strangers = [inst for inst, _ in others
                             if not (SPARE_NAME.match(inst) and int(SPARE_NAME.match(inst).group(1)) == cluster)]
                if net is None or len(ties) != 1 or strangers:
                    untied.append(f"{name}/{pin} on {net}")
            elif not is_tie(master):
                untied.append(f"{name}/{pin} has direction {info['direction']}")
    report.check(f"{tag} spare inputs", not untied, f"{len(untied)} inputs not on a tie cell of their own cluster {untied[:3]}")
    report.check(f"{tag} spare outputs", not driven, f"{len(driven)} outputs not open {driven[:3]}")

    # every cell within reach of a whole cluster
    reach = [(cluster, entry["box"]) for cluster, entry in clusters.items() if cluster not in short and entry["box"]]
    worst = (0.0, None, None, None)
    counted = 0
    for name, component in components.items():
        master = component[0]
        if name.startswith("spare_") or master.startswith(NOT_COUNTED) or component[2] is None:
            continue
        if master not in macros:
            raise Unreadable(f"{path}: {name} is of {master}, which no LEF defines")
        if macros[master]["class"] != "CORE":
            continue
        counted += 1
        point = centre(box_of(component, macros, dbu))
        distance, cluster = min((box_distance(point, box), cluster) for cluster, box in reach) if reach else (math.inf, None)
        if distance > worst[0]:
            worst = (distance, name, point, cluster)
    distance, name, point, cluster = worst
    where = f"{name} at ({point[0]:.2f}, {point[1]:.2f}) um, nearest whole cluster {cluster}" if name else "no cell"
    report.check(f"{tag} spare reach", counted > 0 and distance <= MAX_DISTANCE_UM,
                 f"{counted} cells, the farthest {distance:.2f} um from a whole cluster (at most {MAX_DISTANCE_UM:.0f}): {where}")
    return clusters


def main():
    parser = argparse.ArgumentParser(description="spare cells of each stage against the insertion and the plan")
    parser.add_argument("defs", nargs="+", help="stage DEFs")
    parser.add_argument("--report", required=True, help="the spare insertion report")
    parser.add_argument("--floorplan", required=True, help="floorplan.json")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
    parser.add_argument("--final", required=True, help="the DEF whose clock tree the leaf distances use")
    args = parser.parse_args()

    report = Report()
    try:
        plan = json.loads(Path(args.floorplan).read_text())
        macros = read_lefs(args.lef)
        head, inserted = read_report(args.report)
        print(f"INFO insertion: pitch {head['pitch_um']} um, {head['clusters']} clusters, {head['flops']} flops, "
              f"{head['cells']} cells, {head['area_um2']} um2")
        final_clusters = None
        final_layout = None
        for path in dict.fromkeys(args.defs + [args.final]):
            layout = parse_def(path, all_nets=path == args.final)
            clusters = check_layout(path, layout, head, inserted, plan, macros, report)
            if path == args.final:
                final_clusters, final_layout = clusters, layout

        # distance from each cluster to the nearest ungated leaf of each quarter
        leaves = ungated_leaves(final_layout, macros)
        print(f"INFO {Path(args.final).name} ungated leaves by quarter: "
              + ", ".join(f"{quarter}: {len(found)}" for quarter, found in leaves.items()))
        print("cluster x_um y_um " + " ".join(f"q{quarter}_um q{quarter}_net" for quarter in leaves))
        for cluster, entry in sorted(final_clusters.items()):
            if entry["box"] is None:
                continue
            point = centre(entry["box"])
            fields = [str(cluster), f"{point[0]:.2f}", f"{point[1]:.2f}"]
            for quarter, found in leaves.items():
                distance, net = nearest_leaf(point, found)
                fields += [f"{distance:.2f}", net]
            print(" ".join(fields))
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print(f"FAIL read: {error}")
        return 1

    print(f"{'FAIL' if report.misses else 'PASS'} spares: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
