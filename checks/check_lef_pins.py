#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")
# nm a pin may stand back from its edge, as the abstract keeps its way out clear to 1 um
MAX_SETBACK = 1000


class PinError(Exception):
    pass


def read_lef(path):
    lines = open(path).read().splitlines()
    size = None
    pins = {}
    obstruction = {}
    pin = None
    port_class = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
        elif words[0] == "OBS":
            in_obstruction = True
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE"):
            pins[pin][words[0].lower()] = words[1]
        elif pin and words[0] == "PORT":
            port_class = None
        elif pin and words[0] == "CLASS":
            port_class = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if len(box) != 4:
                raise PinError(f"{path}:{number}: unparsed rectangle")
            if pin and port_class != "BUMP":
                pins[pin]["shapes"].add((layer, *box))
            elif in_obstruction:
                obstruction.setdefault(layer, []).append(box)
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
    if size is None or not pins:
        raise PinError(f"{path}: no SIZE or no PIN")
    return size, pins, obstruction


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1000 / int(units.group(1))
    points = [(round(int(x) * scale), round(int(y) * scale))
              for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    pins = {}
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise PinError(f"{path}: unparsed pin {entry.strip()[:80]}")
        name = head.group(1).replace("\\[", "[").replace("\\]", "]")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pin = pins.setdefault(name, {"direction": direction and direction.group(1),
                                     "use": use.group(1) if use else "SIGNAL", "shapes": set()})
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            layers = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not place or not layers:
                raise PinError(f"{path}: pin {name} has a port without a place or a shape")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in layers:
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
                pin["shapes"].add((layer, *(round(value * scale) for value in box)))
    return points, pins


def inside_polygon(points, x, y):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def inside_boxes(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def side(box, inside, edges, extent):
    """Edge of the outline that a pin shape faces, and how far it stands back
    from it (notch: an inner edge), found by probing outwards from the shape."""
    x0, y0, x1, y1 = box
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    rays = {"west": (lambda t: (t, ym), [x for x in edges[0] if x <= x0], x0, -1, 0),
            "east": (lambda t: (t, ym), [x for x in edges[0] if x >= x1], x1, 1, extent[0]),
            "south": (lambda t: (xm, t), [y for y in edges[1] if y <= y0], y0, -1, 0),
            "north": (lambda t: (xm, t), [y for y in edges[1] if y >= y1], y1, 1, extent[1])}
    best = None
    for name, (point, stops, start, sign, outer) in rays.items():
        for stop in sorted(stops, key=lambda value: abs(value - start)):
            if inside(*point(stop - sign * 0.5)) and not inside(*point(stop + sign * 0.5)):
                distance = abs(stop - start)
                label = name if stop == outer else f"notch_{name}"
                if best is None or distance < best[1]:
                    best = (label, distance)
                break
    return best or ("none", None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        size, lef_pins, obstruction = read_lef(args.lef)
        die, def_pins = read_def(args.def_file)
    except (OSError, PinError) as error:
        print(f"FAIL {error}")
        return 1

    # the LEF's outline is where its lowest layer is obstructed, since no pin lies there
    outline_layer = "M1"
    if outline_layer not in obstruction:
        print(f"FAIL {args.lef}: no obstruction on {outline_layer} to give the outline")
        return 1
    lef_extent = tuple(round(value * 1000) for value in size)
    def_extent = (max(x for x, _ in die), max(y for _, y in die))
    lef_boxes = obstruction[outline_layer]
    lef_inside = lambda x, y: inside_boxes(lef_boxes, x, y)
    def_inside = lambda x, y: inside_polygon(die, x, y)
    lef_edges = ({box[i] for box in lef_boxes for i in (0, 2)}, {box[i] for box in lef_boxes for i in (1, 3)})
    def_edges = ({x for x, _ in die}, {y for _, y in die})

    faults = []
    if lef_extent != def_extent:
        faults.append(f"size {lef_extent} in the LEF, {def_extent} in the DEF")
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in lef_pins or name not in def_pins:
            faults.append(f"{name}: only in the {'DEF' if name in def_pins else 'LEF'}")
            continue
        lef, ours = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if lef[key] != ours[key]:
                faults.append(f"{name}: {key} {lef[key]} in the LEF, {ours[key]} in the DEF")
        if name in SUPPLIES:
            # the LEF gives the whole M8 and M9 metal of a supply, the DEF its M9 pins
            for layer, *box in sorted(ours["shapes"]):
                covered = any(shape[0] == layer and shape[1] <= box[0] and shape[2] <= box[1]
                              and shape[3] >= box[2] and shape[4] >= box[3] for shape in lef["shapes"])
                if not covered:
                    faults.append(f"{name}: DEF shape {layer} {box} not covered in the LEF")
            continue
        if lef["shapes"] != ours["shapes"]:
            faults.append(f"{name}: shapes {sorted(lef['shapes'])} in the LEF, {sorted(ours['shapes'])} in the DEF")
            continue
        for layer, *box in sorted(ours["shapes"]):
            lef_side = side(box, lef_inside, lef_edges, lef_extent)
            def_side = side(box, def_inside, def_edges, def_extent)
            if lef_side != def_side or def_side[1] is None or def_side[1] > MAX_SETBACK:
                faults.append(f"{name}: side {lef_side} in the LEF, {def_side} in the DEF")

    signal = [name for name in def_pins if name not in SUPPLIES]
    sides = {}
    for name in signal:
        for layer, *box in def_pins[name]["shapes"]:
            label, distance = side(box, def_inside, def_edges, def_extent)
            key = f"{label} {layer}" + (f" {distance / 1000:.3f} um inside" if distance else "")
            sides[key] = sides.get(key, 0) + 1
    print(f"  {len(signal)} signal pins: " + ", ".join(f"{count} {key}" for key, count in sorted(sides.items())))
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL lef pins: {len(faults)} differences between {args.lef} and {args.def_file}")
        return 1
    print(f"PASS lef pins: {len(def_pins)} pins equal in name, direction, layer, shape and side")
    return 0


if __name__ == "__main__":
    sys.exit(main())
