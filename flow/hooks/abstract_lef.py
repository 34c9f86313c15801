#!/usr/bin/env python3
import argparse
import json
import sys

OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
BUMP_LAYER = "Pad"


def read_raw(path):
    lines = open(path).read().splitlines()
    header, pins, footer = [], [], []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        header.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = []
        while True:
            block.append(lines[index])
            index += 1
            if lines[index - 1].strip() == f"END {name}":
                break
            if index >= len(lines):
                sys.exit(f"abstract: pin {name} of {path} has no end")
        pins.append((name, block))
    in_obstruction = False
    for line in lines[index:]:
        if line.strip() == "OBS":
            in_obstruction = True
            continue
        if in_obstruction:
            if line.strip() == "END":
                in_obstruction = False
            continue
        footer.append(line)
    if not any(line.startswith("MACRO ") for line in header) or not footer or footer[0].strip() != "END vpu":
        sys.exit(f"abstract: {path} is not an abstract of vpu as expected")
    return header, pins, footer


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    return shapes


def read_supply(path):
    units = None
    die = None
    shapes = {"VDD": [], "VSS": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words[0] == "units":
            units = int(words[1])
        elif words[0] == "die":
            die = [int(value) for value in words[1:]]
        elif words[0] in shapes and words[1] in SUPPLY_LAYERS and len(words) == 6:
            shapes[words[0]].append((words[1], *map(int, words[2:])))
        else:
            sys.exit(f"abstract: {path}:{number}: unparsed line")
    if not units or not die or len(die) < 8 or not shapes["VDD"] or not shapes["VSS"]:
        sys.exit(f"abstract: {path} lacks the units, the outline or a supply")
    points = [(die[i] / units, die[i + 1] / units) for i in range(0, len(die), 2)]
    scaled = {net: sorted({(layer, *(value / units for value in box)) for layer, *box in boxes})
              for net, boxes in shapes.items()}
    return points, scaled


def layer_pitches(path):
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches.setdefault(layer, float(words[1]))
    return pitches


def crossings(points, y):
    """x of the outline's vertical edges that cross the line at y."""
    found = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) < y < max(y0, y1):
            found.append(x0)
    return sorted(found)


def nearest_edge(points, box):
    """Outward direction and distance from a pin shape to the outline."""
    x0, y0, x1, y1 = box
    xm, ym = (x0 + x1) / 2, (y0 + y1) / 2
    found = []
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and min(ay, by) <= ym <= max(ay, by):
            if ax >= x1:
                found.append((ax - x1, "east", ax))
            if ax <= x0:
                found.append((x0 - ax, "west", ax))
        if ay == by and min(ax, bx) <= xm <= max(ax, bx):
            if ay >= y1:
                found.append((ay - y1, "north", ay))
            if ay <= y0:
                found.append((y0 - ay, "south", ay))
    return min(found)


def subtract(intervals, cut):
    result = []
    for start, end in intervals:
        if cut[1] <= start or cut[0] >= end:
            result.append((start, end))
            continue
        if cut[0] > start:
            result.append((start, cut[0]))
        if cut[1] < end:
            result.append((cut[1], end))
    return result


def obstruction(points, holes):
    """Rectangles that cover the outline less the holes, merged upwards."""
    ys = sorted({y for _, y in points} | {value for hole in holes for value in (hole[1], hole[3])})
    low, high = min(y for _, y in points), max(y for _, y in points)
    ys = [y for y in ys if low <= y <= high]
    rectangles = []
    open_boxes = {}
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        edges = crossings(points, middle)
        intervals = list(zip(edges[0::2], edges[1::2]))
        for hole in holes:
            if hole[1] <= middle <= hole[3]:
                intervals = subtract(intervals, (hole[0], hole[2]))
        current = {}
        for start, end in intervals:
            key = (round(start, 4), round(end, 4))
            current[key] = open_boxes.pop(key, y0)
        for (start, end), bottom in open_boxes.items():
            rectangles.append((start, bottom, end, y0))
        open_boxes = current
    for (start, end), bottom in open_boxes.items():
        rectangles.append((start, bottom, end, ys[-1]))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect(box):
    return "        RECT  " + " ".join(number(value) for value in box) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw_lef")
    parser.add_argument("supply")
    parser.add_argument("floorplan")
    parser.add_argument("tech_lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    header, pins, footer = read_raw(args.raw_lef)
    outline, supply = read_supply(args.supply)
    floorplan = json.load(open(args.floorplan))
    pads = floorplan["supply"]["bumps"]
    half = floorplan["supply"]["pad_size"] / 2
    pitches = layer_pitches(args.tech_lef)

    signal = [(name, block) for name, block in pins if name not in supply]
    if len(signal) != len(pins) - 2:
        sys.exit("abstract: the raw abstract does not hold exactly one VDD and one VSS pin")

    # the top's wires reach a pin along its own layer, so each pin, one pitch
    # around it and the way out to the nearest edge are kept clear on that
    # layer. Some pins stand back from the outline (the notch's edge is off
    # the track grid), and a plain margin would close them in
    holes = {layer: [] for layer in OBSTRUCTED}
    for name, block in signal:
        for layer, x0, y0, x1, y1 in pin_shapes(block):
            if layer not in holes:
                sys.exit(f"abstract: pin {name} lies on {layer}, outside the obstructed layers")
            pitch = pitches.get(layer)
            if pitch is None:
                sys.exit(f"abstract: no pitch of {layer} in {args.tech_lef}")
            distance, direction, edge = nearest_edge(outline, (x0, y0, x1, y1))
            if distance > 1.0:
                sys.exit(f"abstract: pin {name} lies {distance:.3f} um from the outline")
            hole = [x0 - pitch, y0 - pitch, x1 + pitch, y1 + pitch]
            if direction == "east":
                hole[2] = max(hole[2], edge)
            elif direction == "west":
                hole[0] = min(hole[0], edge)
            elif direction == "north":
                hole[3] = max(hole[3], edge)
            else:
                hole[1] = min(hole[1], edge)
            holes[layer].append(tuple(hole))

    text = list(header)
    for name, block in signal:
        text += block
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        text += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            boxes = [box[1:] for box in supply[net] if box[0] == layer]
            if not boxes:
                sys.exit(f"abstract: {net} has no shape on {layer}")
            text.append(f"      LAYER {layer} ;")
            text += [rect(box) for box in boxes]
        text.append("    END")
        net_pads = [pad for pad in pads if pad["net"] == net]
        if not net_pads:
            sys.exit(f"abstract: the floorplan gives {net} no bump")
        for pad in net_pads:
            text += ["    PORT", "      CLASS BUMP ;", f"      LAYER {BUMP_LAYER} ;",
                     rect((pad["x"] - half, pad["y"] - half, pad["x"] + half, pad["y"] + half)), "    END"]
        text.append(f"  END {net}")
    text.append("  OBS")
    for layer in OBSTRUCTED:
        text.append(f"      LAYER {layer} ;")
        text += [rect(box) for box in obstruction(outline, holes[layer])]
    text.append("  END")
    text += footer
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"abstract: {len(signal)} signal pins, "
          + ", ".join(f"{net} {len(supply[net])} shapes and {sum(p['net'] == net for p in pads)} bumps" for net in supply))


if __name__ == "__main__":
    main()
