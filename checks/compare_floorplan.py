#!/usr/bin/env python3
"""Compare a layout's floorplan with a reference layout's, both as DEF.

The speed grade is laid out anew but keeps release 1.0's floorplan, so this
holds a layout to a reference on:

  die     UNITS DISTANCE MICRONS and every DIEAREA point, exactly
  core    every ROW statement (name, site, origin, orientation, DO/BY/STEP),
          as a set, exactly; the rows' bounding box and the die's notch
  pins    every pin: net, SPECIAL, direction, use, every port's shapes and
          its PLACED/FIXED/COVER location and orientation
  macros  every component whose master matches --macro-pattern: master,
          placement status, location, orientation (and HALO if given)

The power grid on M8/M9 may differ and is not compared: shapes of supply
pins (USE POWER or GROUND) on the grid layers are left out, and a supply
pin's port that holds nothing but grid shapes is left out with its location.
SPECIALNETS, NETS, TRACKS, GCELLGRID, VIAS, BLOCKAGES, REGIONS and all
components other than the macros are not compared.

Both files are streamed line by line. Prints one line per category, PASS or
FAIL, and a last line for the floorplan. Exits 0 only if every category
passes, 1 on any difference or on anything it cannot read.
"""

import argparse
import fnmatch
import os
import sys
import time

CATEGORIES = ("die", "core", "pins", "macros")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
GRID_LAYERS = "M8,M9"
SHOWN = 5  # differences named per category

# sections read entry by entry, and sections skipped to their END
READ_SECTIONS = {"PINS", "COMPONENTS"}
SKIPPED_SECTIONS = {
    "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT",
    "PROPERTYDEFINITIONS",
}
# pin keywords that are read but not compared
PIN_IGNORED = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
# component keywords other than the placement
COMPONENT_OTHER = {"EEQMASTER", "SOURCE", "MASKSHIFT", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY"}


class Unreadable(Exception):
    pass


def integer(token, what):
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"{what}: {token!r} is not an integer") from None


def points(tokens, what):
    """( x y ) ( x y ) ... -> [(x, y), ...]; every token must belong to a point."""
    if len(tokens) % 4 or not tokens:
        raise Unreadable(f"{what}: cannot read points from {' '.join(tokens)[:120]!r}")
    result = []
    for i in range(0, len(tokens), 4):
        if tokens[i] != "(" or tokens[i + 3] != ")":
            raise Unreadable(f"{what}: cannot read points from {' '.join(tokens)[:120]!r}")
        result.append((integer(tokens[i + 1], what), integer(tokens[i + 2], what)))
    return result


def clauses(tokens):
    """Split the tokens after an entry's name at '+': [[keyword, args...], ...]."""
    result = []
    for token in tokens:
        if token == "+":
            result.append([])
        elif not result:
            result.append([token])  # words before the first '+', e.g. a component's master
        else:
            result[-1].append(token)
    return result


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = {}  # name -> (site, x, y, orient, do, by, stepx, stepy)
        self.pins = {}
        self.macros = {}
        self.components = 0
        self.sections = set()
        self.errors = {c: [] for c in CATEGORIES}  # what could not be read, by category
        self.ended = False

    def um(self, value):
        return value / self.dbu if self.dbu else float("nan")


def parse_row(design, tokens, line_number):
    what = f"{design.path}:{line_number}: ROW"
    # ROW name site x y orient [DO n BY m [STEP dx dy]] [+ PROPERTY ...] ;
    if len(tokens) < 6:
        raise Unreadable(f"{what}: too short: {' '.join(tokens)}")
    name, site = tokens[1], tokens[2]
    x, y = integer(tokens[3], what), integer(tokens[4], what)
    orient = tokens[5]
    if orient not in ORIENTATIONS:
        raise Unreadable(f"{what} {name}: orientation {orient!r}")
    rest = tokens[6:]
    do = by = 1
    stepx = stepy = 0
    if rest and rest[0] == "DO":
        if len(rest) < 4 or rest[2] != "BY":
            raise Unreadable(f"{what} {name}: cannot read DO/BY in {' '.join(tokens)}")
        do, by = integer(rest[1], what), integer(rest[3], what)
        rest = rest[4:]
        if rest and rest[0] == "STEP":
            if len(rest) < 3:
                raise Unreadable(f"{what} {name}: cannot read STEP in {' '.join(tokens)}")
            stepx, stepy = integer(rest[1], what), integer(rest[2], what)
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise Unreadable(f"{what} {name}: cannot read {' '.join(rest)}")
    if name in design.rows:
        raise Unreadable(f"{what}: row {name} given twice")
    design.rows[name] = (site, x, y, orient, do, by, stepx, stepy)


def parse_pin(design, tokens, line_number, grid_layers):
    what = f"{design.path}:{line_number}: pin"
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{what}: cannot read {' '.join(tokens)[:120]!r}")
    name = tokens[1]
    what = f"{what} {name}"
    pin = {"net": None, "special": False, "direction": None, "use": None}
    ports = []
    for clause in clauses(tokens[2:]):
        if not clause:
            raise Unreadable(f"{what}: empty '+' clause")
        keyword, args = clause[0], clause[1:]
        if keyword == "NET" and len(args) == 1:
            pin["net"] = args[0]
        elif keyword == "SPECIAL" and not args:
            pin["special"] = True
        elif keyword == "DIRECTION" and len(args) == 1:
            pin["direction"] = args[0]
        elif keyword == "USE" and len(args) == 1:
            pin["use"] = args[0]
        elif keyword in PIN_IGNORED or keyword.startswith("ANTENNA"):
            pass
        elif keyword == "PORT" and not args:
            ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            if keyword == "VIA":
                if len(args) < 1:
                    raise Unreadable(f"{what}: VIA without a name")
                extra, coords = args[:1], args[1:]
                while coords and coords[0] != "(":  # MASK n
                    extra.append(coords.pop(0))
                shape = ("VIA", None, tuple(extra), tuple(points(coords, what)))
            else:
                if not args:
                    raise Unreadable(f"{what}: {keyword} without a layer")
                layer, rest = args[0], args[1:]
                extra = []
                while rest and rest[0] != "(":  # MASK n, SPACING d, DESIGNRULEWIDTH d
                    extra.append(rest.pop(0))
                pts = points(rest, what)
                if keyword == "LAYER" and len(pts) != 2:
                    raise Unreadable(f"{what}: LAYER {layer} with {len(pts)} points")
                shape = (keyword, layer, tuple(extra), tuple(pts))
            ports[-1]["shapes"].append(shape)
        elif keyword in PLACEMENTS:
            if not ports:
                ports.append({"shapes": [], "place": None})
            pts = points(args[:4], what)
            if len(args) != 5 or args[4] not in ORIENTATIONS:
                raise Unreadable(f"{what}: cannot read {keyword} {' '.join(args)}")
            if ports[-1]["place"] is not None:
                raise Unreadable(f"{what}: two locations in one port")
            ports[-1]["place"] = (keyword, pts[0][0], pts[0][1], args[4])
        else:
            raise Unreadable(f"{what}: cannot read '+ {' '.join(clause)[:80]}'")
    if pin["net"] is None:
        raise Unreadable(f"{what}: no NET")
    # supply pins: the grid layers' shapes are the power grid, which may differ
    supply = pin["use"] in ("POWER", "GROUND")
    skipped = 0
    compared = []
    for port in ports:
        shapes = port["shapes"]
        if supply:
            kept = [s for s in shapes if not (s[0] in ("LAYER", "POLYGON") and s[1] in grid_layers)]
            skipped += len(shapes) - len(kept)
            if shapes and not kept:
                continue  # a port of grid shapes only: its location only places them
            shapes = kept
        compared.append((port["place"], tuple(sorted(shapes))))
    pin["ports"] = tuple(sorted(compared, key=repr))
    pin["grid_shapes_skipped"] = skipped
    if name in design.pins:
        raise Unreadable(f"{what}: given twice")
    design.pins[name] = pin


def parse_component(design, tokens, line_number, pattern):
    what = f"{design.path}:{line_number}: component"
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable(f"{what}: cannot read {' '.join(tokens)[:120]!r}")
    design.components += 1
    name, master = tokens[1], tokens[2]
    if not fnmatch.fnmatchcase(master, pattern):
        return
    what = f"{what} {name}"
    macro = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": None, "halo": None}
    for clause in clauses(tokens[3:]):
        if not clause:
            raise Unreadable(f"{what}: empty '+' clause")
        keyword, args = clause[0], clause[1:]
        if keyword in PLACEMENTS:
            if len(args) != 5 or args[4] not in ORIENTATIONS:
                raise Unreadable(f"{what}: cannot read {keyword} {' '.join(args)}")
            (x, y), = points(args[:4], what)
            macro.update(status=keyword, x=x, y=y, orient=args[4])
        elif keyword == "UNPLACED" and not args:
            macro["status"] = "UNPLACED"
        elif keyword == "HALO":
            macro["halo"] = tuple(args)
        elif keyword in COMPONENT_OTHER:
            pass
        else:
            raise Unreadable(f"{what}: cannot read '+ {' '.join(clause)[:80]}'")
    if name in design.macros:
        raise Unreadable(f"{what}: given twice")
    design.macros[name] = macro


def top_statement(design, words, line_number, declared):
    """One top-level statement without its ';'. Returns the section it opens, if any."""
    path = design.path
    keyword = words[0] if words else ""
    where = f"{path}:{line_number}"
    try:
        if keyword in READ_SECTIONS:
            if keyword in design.sections:
                raise Unreadable(f"{where}: a second {keyword} section")
            design.sections.add(keyword)
            if len(words) != 2:
                raise Unreadable(f"{where}: cannot read {' '.join(words)}")
            declared[keyword] = integer(words[1], f"{where}: {keyword}")
            return keyword
        if keyword == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 4 or design.dbu:
                raise Unreadable(f"{where}: cannot read {' '.join(words)}")
            design.dbu = integer(words[3], f"{where}: UNITS")
            if design.dbu <= 0:
                raise Unreadable(f"{where}: UNITS {design.dbu}")
        elif keyword == "DIEAREA":
            if design.die is not None:
                raise Unreadable(f"{where}: a second DIEAREA")
            design.die = points(words[1:], f"{where}: DIEAREA")
            if len(design.die) in (1, 3):
                raise Unreadable(f"{where}: DIEAREA with {len(design.die)} points")
        elif keyword == "ROW":
            parse_row(design, words, line_number)
        elif not keyword:
            raise Unreadable(f"{where}: an empty statement")
        # VERSION, DESIGN, TRACKS, GCELLGRID, ... are not compared
    except Unreadable as error:
        which = {"UNITS": "die", "DIEAREA": "die", "ROW": "core", "PINS": "pins", "COMPONENTS": "macros"}
        design.errors[which.get(keyword, "die")].append(str(error))
    return None


def read_def(path, pattern, grid_layers):
    design = Design(path)
    category = {"PINS": "pins", "COMPONENTS": "macros"}
    try:
        handle = open(path, "r", errors="replace", buffering=1 << 20)
    except OSError as error:
        for c in CATEGORIES:
            design.errors[c].append(f"cannot open {path}: {error.strerror}")
        return design
    section = None  # a section read entry by entry
    declared = {}
    counted = {"PINS": 0, "COMPONENTS": 0}
    skipping = None  # the tokens that end a skipped section
    statement = []  # tokens of a top-level statement that spans lines
    statement_line = 0
    entry = []
    entry_line = 0
    line_number = 0
    with handle:
        for line_number, line in enumerate(handle, 1):
            if skipping:
                if line.startswith("END") and line.split()[:len(skipping)] == skipping:
                    skipping = None
                continue
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if section:
                if tokens[0] == "END":
                    if tokens[1:2] != [section] or entry:
                        design.errors[category[section]].append(
                            f"{path}:{line_number}: {' '.join(tokens)} inside an unfinished {section} entry"
                            if entry else f"{path}:{line_number}: unexpected {' '.join(tokens)} in {section}")
                    if counted[section] != declared[section]:
                        design.errors[category[section]].append(
                            f"{path}: {section} declares {declared[section]} entries and holds {counted[section]}")
                    section, entry = None, []
                    continue
                if not entry:
                    entry_line = line_number
                    if tokens[0] != "-":
                        design.errors[category[section]].append(
                            f"{path}:{line_number}: cannot read {line.strip()[:120]!r} in {section}")
                        continue
                # one or more entries may end on this line
                start = 0
                for i, token in enumerate(tokens):
                    if token == ";":
                        entry.extend(tokens[start:i])
                        start = i + 1
                        counted[section] += 1
                        try:
                            if section == "PINS":
                                parse_pin(design, entry, entry_line, grid_layers)
                            else:
                                parse_component(design, entry, entry_line, pattern)
                        except Unreadable as error:
                            design.errors[category[section]].append(str(error))
                        entry = []
                        entry_line = line_number
                entry.extend(tokens[start:])
                continue
            # a top-level statement, possibly over several lines
            if not statement:
                statement_line = line_number
                if tokens[0] == "END":
                    if tokens[1:2] == ["DESIGN"]:
                        design.ended = True
                        break
                    design.errors["die"].append(f"{path}:{line_number}: unexpected {' '.join(tokens)}")
                    continue
                if tokens[0] in SKIPPED_SECTIONS:
                    skipping = ["ENDEXT"] if tokens[0] == "BEGINEXT" else ["END", tokens[0]]
                    continue
            statement.extend(tokens)
            while ";" in statement and not section:
                end = statement.index(";")
                words, statement = statement[:end], statement[end + 1:]
                section = top_statement(design, words, statement_line, declared)
                if section and statement:
                    design.errors[category[section]].append(
                        f"{path}:{statement_line}: cannot read {' '.join(statement)[:120]!r} after {section}")
                    statement = []
    if section:
        design.errors[category[section]].append(f"{path}: the file ends inside {section}")
    if line_number == 0:
        for c in CATEGORIES:
            design.errors[c].append(f"{path} is empty")
        return design
    if not design.ended:
        for c in CATEGORIES:
            design.errors[c].append(f"{path}: no END DESIGN (truncated?)")
    if design.dbu is None:
        design.errors["die"].append(f"{path}: no UNITS DISTANCE MICRONS")
    if design.die is None:
        design.errors["die"].append(f"{path}: no DIEAREA")
    if not design.rows:
        design.errors["core"].append(f"{path}: no ROW")
    for keyword in READ_SECTIONS:
        if keyword not in design.sections:
            design.errors[category[keyword]].append(f"{path}: no {keyword} section")
    if "COMPONENTS" in design.sections and not design.macros:
        design.errors["macros"].append(f"{path}: no component's master matches {pattern!r}")
    return design


# ---------------------------------------------------------------- geometry

def die_polygon(die):
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return list(die)


def inside(polygon, x, y):
    """Even-odd test for a point that lies on no edge."""
    result = False
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def notch(die):
    """The part of the die's bounding box outside the die polygon: its bounding
    box and whether it is one rectangle. None for a rectangular die."""
    polygon = die_polygon(die)
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    missing = []
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if not inside(polygon, (xa + xb) / 2, (ya + yb) / 2):
                missing.append((xa, ya, xb, yb))
    if not missing:
        return None
    box = (min(m[0] for m in missing), min(m[1] for m in missing),
           max(m[2] for m in missing), max(m[3] for m in missing))
    area = sum((m[2] - m[0]) * (m[3] - m[1]) for m in missing)
    return box, area == (box[2] - box[0]) * (box[3] - box[1])


def rows_box(rows):
    """Bounding box of the rows: origins to origin + DO x STEP; the top row's
    height is taken as the smallest pitch between row origins."""
    x0 = min(r[1] for r in rows.values())
    y0 = min(r[2] for r in rows.values())
    x1 = max(r[1] + max(r[4] * r[6], 0) for r in rows.values())
    ys = sorted({r[2] for r in rows.values()})
    pitch = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    y1 = max(r[2] + max((r[5] - 1) * r[7], 0) for r in rows.values()) + pitch
    return (x0, y0, x1, y1), pitch


# ---------------------------------------------------------------- output

def fmt_um(design, *values):
    return " ".join(f"{design.um(v):.3f}" for v in values)


def point_text(design, x, y):
    return f"({x} {y}) = ({fmt_um(design, x, y)} um)"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def limited(items):
    shown = "; ".join(items[:SHOWN])
    return shown + (f"; ... and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


def compare_die(ref, lay):
    diffs = []
    if ref.dbu != lay.dbu:
        diffs.append(f"UNITS DISTANCE MICRONS {ref.dbu} in the reference, {lay.dbu} in the layout")
    if ref.die != lay.die:
        diffs.append(f"DIEAREA {' '.join(f'({x} {y})' for x, y in ref.die)} in the reference, "
                     f"{' '.join(f'({x} {y})' for x, y in lay.die)} in the layout")
        if len(ref.die) == len(lay.die):
            for i, (a, b) in enumerate(zip(ref.die, lay.die)):
                if a != b:
                    diffs.append(f"DIEAREA point {i + 1}: {point_text(ref, *a)} in the reference, "
                                 f"{point_text(lay, *b)} in the layout")
        else:
            diffs.append(f"DIEAREA has {len(ref.die)} points in the reference, {len(lay.die)} in the layout")
    if diffs:
        notches = [notch(d.die) for d in (ref, lay)]
        if notches[0] != notches[1]:
            texts = [f"({fmt_um(d, *n[0][:2])}) to ({fmt_um(d, *n[0][2:])}) um" if n else "none"
                     for d, n in zip((ref, lay), notches)]
            diffs.insert(0, f"notch {texts[0]} in the reference, {texts[1]} in the layout")
        return False, f"die: {limited(diffs)}"
    pts = " ".join(f"({fmt_um(ref, x, y)})" for x, y in ref.die)
    return True, f"die: UNITS {ref.dbu} DBU/um and DIEAREA of {len(ref.die)} points equal: {pts} um"


def row_text(design, name, row):
    site, x, y, orient, do, by, sx, sy = row
    return f"ROW {name} {site} {point_text(design, x, y)} {orient} DO {do} BY {by} STEP {sx} {sy}"


def compare_core(ref, lay):
    counts = f"{len(ref.rows)} rows in the reference, {len(lay.rows)} in the layout"
    diffs = []
    def by_place(name):
        row = ref.rows.get(name) or lay.rows[name]
        return row[2], row[1], name

    for name in sorted(set(ref.rows) | set(lay.rows), key=by_place):
        a, b = ref.rows.get(name), lay.rows.get(name)
        if a == b:
            continue
        if b is None:
            diffs.append(f"{row_text(ref, name, a)} missing in the layout")
        elif a is None:
            diffs.append(f"{row_text(lay, name, b)} not in the reference")
        else:
            diffs.append(f"{row_text(ref, name, a)} in the reference, {row_text(lay, name, b)} in the layout")
    (x0, y0, x1, y1), pitch = rows_box(ref.rows)
    found = notch(ref.die) if ref.die else None
    if found:
        (nx0, ny0, nx1, ny1), rectangle = found
        notch_text = (f"notch ({fmt_um(ref, nx0, ny0)}) to ({fmt_um(ref, nx1, ny1)}) um"
                      + ("" if rectangle else " (bounding box of a region that is not one rectangle)"))
    else:
        notch_text = "no notch (rectangular die)"
    box_text = (f"rows span ({fmt_um(ref, x0, y0)}) to ({fmt_um(ref, x1, y1)}) um "
                f"(top row's height taken as the row pitch, {pitch} DBU)")
    if diffs:
        return False, f"core: {counts}, {len(diffs)} differ: {limited(diffs)}"
    return True, f"core: {counts}, all equal; {box_text}; {notch_text}"


def shapes_text(shapes):
    parts = []
    for kind, layer, extra, pts in shapes:
        head = " ".join([kind] + ([layer] if layer else []) + list(extra))
        parts.append(head + " " + " ".join(f"({x} {y})" for x, y in pts))
    return f"[{', '.join(parts)}]"


def multiset_minus(a, b):
    rest = list(b)
    result = []
    for item in a:
        if item in rest:
            rest.remove(item)
        else:
            result.append(item)
    return result


def clipped(text, limit=600):
    return text if len(text) <= limit else text[:limit] + " ..."


def port_text(design, port):
    place, shapes = port
    where = f"{place[0]} {point_text(design, place[1], place[2])} {place[3]}" if place else "no location"
    return f"{where} {shapes_text(shapes)}"


def pin_text(design, pin):
    words = [f"NET {pin['net']}"] + (["SPECIAL"] if pin["special"] else [])
    words += [f"DIRECTION {pin['direction']}", f"USE {pin['use']}"]
    return " ".join(words) + " " + "; ".join(port_text(design, p) for p in pin["ports"])


def compare_pins(ref, lay, grid_layers):
    counts = f"{len(ref.pins)} pins in the reference, {len(lay.pins)} in the layout"
    diffs = []
    for name in sorted(set(ref.pins) | set(lay.pins)):
        a, b = ref.pins.get(name), lay.pins.get(name)
        if b is None:
            diffs.append(f"{name} missing in the layout")
            continue
        if a is None:
            diffs.append(f"{name} not in the reference")
            continue
        fields = [f for f in ("net", "special", "direction", "use") if a[f] != b[f]]
        for field in fields:
            diffs.append(f"{name}: {field} {a[field]} in the reference, {b[field]} in the layout")
        if a["ports"] != b["ports"]:
            if len(a["ports"]) == 1 and len(b["ports"]) == 1:
                pa, pb = a["ports"][0], b["ports"][0]
                if pa[1] == pb[1] and pa[0] and pb[0]:
                    diffs.append(f"{name} at {point_text(ref, pa[0][1], pa[0][2])} {pa[0][3]} in the reference, "
                                 f"{point_text(lay, pb[0][1], pb[0][2])} {pb[0][3]} in the layout "
                                 + (f"({pa[0][0]} in both, shapes equal)" if pa[0][0] == pb[0][0] else
                                    f"({pa[0][0]} in the reference, {pb[0][0]} in the layout, shapes equal)"))
                    continue
            if len(a["ports"]) == 1 and len(b["ports"]) == 1 and a["ports"][0][0] == b["ports"][0][0]:
                only_ref = multiset_minus(a["ports"][0][1], b["ports"][0][1])
                only_lay = multiset_minus(b["ports"][0][1], a["ports"][0][1])
                diffs.append(clipped(f"{name} shapes differ: {shapes_text(only_ref)} only in the reference, "
                                     f"{shapes_text(only_lay)} only in the layout"))
                continue
            diffs.append(clipped(f"{name}: {pin_text(ref, a)} in the reference, {pin_text(lay, b)} in the layout"))
    skipped = sorted((n, p["grid_shapes_skipped"]) for n, p in ref.pins.items() if p["grid_shapes_skipped"])
    skipped_lay = sum(p["grid_shapes_skipped"] for p in lay.pins.values())
    note = ""
    if skipped or skipped_lay:
        note = (f" (supply pins {', '.join(n for n, _ in skipped)}: {sum(c for _, c in skipped)} shapes in the "
                f"reference and {skipped_lay} in the layout on the power grid's layers {','.join(sorted(grid_layers))} "
                "not compared)")
    if diffs:
        return False, f"pins: {counts}, {plural(len(diffs), 'difference')}: {limited(diffs)}{note}"
    return True, f"pins: {counts}, all equal{note}"


def macro_text(design, macro):
    if macro["status"] == "UNPLACED":
        return f"{macro['master']} UNPLACED"
    text = f"{macro['master']} {macro['status']} at {point_text(design, macro['x'], macro['y'])} {macro['orient']}"
    return text + (f" HALO {' '.join(macro['halo'])}" if macro["halo"] else "")


def compare_macros(ref, lay, pattern):
    counts = f"{len(ref.macros)} macros ({pattern}) in the reference, {len(lay.macros)} in the layout"
    diffs = []
    for name in sorted(set(ref.macros) | set(lay.macros)):
        a, b = ref.macros.get(name), lay.macros.get(name)
        if b is None:
            diffs.append(f"{name} ({macro_text(ref, a)}) missing in the layout")
        elif a is None:
            diffs.append(f"{name} ({macro_text(lay, b)}) not in the reference")
        elif a != b:
            diffs.append(f"{name} {macro_text(ref, a)} in the reference, {macro_text(lay, b)} in the layout")
        else:
            if a["status"] == "UNPLACED":
                diffs.append(f"{name} is UNPLACED in both")
    if diffs:
        return False, f"macros: {counts}, {plural(len(diffs), 'difference')}: {limited(diffs)}"
    return True, f"macros: {counts}, all equal (master, status, location, orientation)"


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL floorplan not compared: {message}")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--reference", required=True, help="the reference layout (DEF), e.g. release 1.0's final.def")
    parser.add_argument("--layout", required=True, help="the layout to hold to it (DEF)")
    parser.add_argument("--macro-pattern", default="fakeram*", help="masters of the macros (fnmatch, case-sensitive)")
    parser.add_argument("--grid-layers", default=GRID_LAYERS,
                        help="layers of the power grid whose supply-pin shapes are not compared ('' compares all)")
    args = parser.parse_args()
    grid_layers = {layer for layer in args.grid_layers.split(",") if layer}

    start = time.monotonic()
    ref = read_def(args.reference, args.macro_pattern, grid_layers)
    lay = read_def(args.layout, args.macro_pattern, grid_layers)
    elapsed = time.monotonic() - start
    if os.path.exists(args.reference) and os.path.exists(args.layout) and os.path.samefile(args.reference, args.layout):
        print(f"NOTE the reference and the layout are the same file: {os.path.realpath(args.layout)}")

    compare = {
        "die": lambda: compare_die(ref, lay),
        "core": lambda: compare_core(ref, lay),
        "pins": lambda: compare_pins(ref, lay, grid_layers),
        "macros": lambda: compare_macros(ref, lay, args.macro_pattern),
    }
    passed = True
    for category in CATEGORIES:
        errors = [f"reference: {e}" for e in ref.errors[category]] + [f"layout: {e}" for e in lay.errors[category]]
        if errors:
            print(f"FAIL {category}: cannot compare: {limited(errors)}")
            passed = False
            continue
        ok, text = compare[category]()
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        passed &= ok
    print(f"NOTE read {ref.components} and {lay.components} components in {elapsed:.1f} s; "
          f"reference {args.reference}, layout {args.layout}")
    print("PASS floorplan equals the reference" if passed else "FAIL floorplan differs from the reference")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
