import argparse
import collections
import gzip
import re
import statistics
import sys

import klayout.db as db
import klayout.lay as lay

BANK = re.compile(r"(?:^|\.)u_([tpso]\d)(?:\.|$)")
ANONYMOUS = re.compile(r"_\d+_$")
REPAIR = re.compile(r"(rebuffer|hold|remap|input|output|split|wire|max_length|load_slew|place|fanout)\d+$")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|clk_mux_delay|u_[tpso]\d_u_macro_clock_buffer$)")
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")

# instance prefix, legend label, tag drawn on the die, color
UNITS = [
    (r"g_lane\[0\]\.u_lane", "lane 0", "L0", "#1f77b4"),
    (r"g_lane\[1\]\.u_lane", "lane 1", "L1", "#aec7e8"),
    (r"g_lane\[2\]\.u_lane", "lane 2", "L2", "#2ca02c"),
    (r"g_lane\[3\]\.u_lane", "lane 3", "L3", "#98df8a"),
    (r"g_lane\[4\]\.u_lane", "lane 4", "L4", "#3b3f9e"),
    (r"g_lane\[5\]\.u_lane", "lane 5", "L5", "#a5a8e6"),
    (r"g_lane\[6\]\.u_lane", "lane 6", "L6", "#0b7a75"),
    (r"g_lane\[7\]\.u_lane", "lane 7", "L7", "#5cc3b8"),
    (r"g_lane\[\d+\]\.u_requant", "requantizers", "REQUANT", "#e377c2"),
    (r"u_reduce_tree", "reduction tree", "TREE", "#d62728"),
    (r"u_row_accum", "row accumulator", "ACCUM", "#ff9896"),
    (r"u_result_egress", "result egress", "EGRESS", "#9467bd"),
    (r"u_dequant", "dequantizer", "DEQUANT", "#ff7f0e"),
    (r"u_tile_ingress", "tile ingress", None, "#8c564b"),
    (r"u_bank_xbar", "bank crossbar", None, "#bcbd22"),
    (r"u_ctrl_pipe", "control pipeline", None, "#ffd92f"),
    (r"u_(sequencer|stall_ctrl)", "sequencer and stall control", None, "#bd9e39"),
    (r"u_op_ingress", "operation ingress", None, "#c49c94"),
    (r"u_config", "configuration", None, "#969696"),
    (r"u_ring_node", "ring node", None, "#525252"),
    (r"u_clock_ctrl|scan_out_gate_\d+", "clock and test control", None, "#17becf"),
    (r"u_[tpso]\d", "SRAM wrappers", None, "#e7969c"),
    (None, "clock tree", None, "#000000"),
    (None, "other", None, "#ff00ff"),
]
UNIT_PATTERNS = [(re.compile(f"(?:{pattern})" + r"(\.|$)"), label) for pattern, label, _, _ in UNITS if pattern]

DIE_COLOR = "#404040"
ROW_COLOR = "#e3e9f0"
CELL_COLOR = "#7d98b8"
MACRO_FILL = "#f6e7c8"
MACRO_FRAME = "#7a5200"
TEXT_COLOR = "#202020"
MARK_COLOR = "#ff0000"


def fail(message):
    print(f"picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"class": "", "size": None}
            elif macro and words[0] == "CLASS" and not masters[macro]["class"]:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return masters


# the cell LEFs give no pin directions, so they come from the Liberty files
def read_output_pins(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
    return outputs


def read_def(path, want_nets):
    design = {"name": "", "units": 1000, "die": [], "rows": [], "components": [], "nets": []}
    section = None
    statement = []
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, count * step))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "NETS" and want_nets:
                section = "NETS"
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section == "COMPONENTS":
            statement.extend(words)
            if statement[-1] != ";":
                continue
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            design["components"].append((statement[1], statement[2], place))
            statement = []
        elif section == "NETS":
            if words[0] == "-":
                net = {"name": words[1], "pins": [], "open": True}
                design["nets"].append(net)
            if net is None or not net["open"]:
                continue
            net["pins"].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+", 1)[0]))
            if "+" in line or ";" in line:
                net["open"] = False
    return design


# instance names, one a line, or the "added NAME MASTER" lines of a change
# list, whose "resized" lines name no new cell
def read_marks(paths):
    marks = {}
    for path in paths:
        added = resized = 0
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) == 1:
                name = words[0]
            elif words[0] == "added" and len(words) == 3:
                name = words[1]
            elif words[0] == "resized" and len(words) == 4:
                resized += 1
                continue
            else:
                fail(f"{path}:{number}: unparsed line")
            marks.setdefault(name.replace("\\", ""), name)
            added += 1
        print(f"picture: {path}: {added} cells to mark, {resized} resized cells not marked")
    return marks


def unit_by_name(name):
    if CLOCK_TREE.match(name):
        return "clock tree"
    for pattern, label in UNIT_PATTERNS:
        if pattern.match(name):
            return label
    return None


def assign_units(design, outputs, logic):
    units = {}
    for name in logic:
        plain = name.replace("\\", "")
        if ANONYMOUS.match(plain) or REPAIR.match(plain):
            continue
        unit = unit_by_name(plain)
        if unit:
            units[name] = unit
    named = len(units)

    # drivers and loads among the logic cells; ports, macros and taps stop the trace
    master_of = {name: master for name, master, _ in design["components"]}
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net in design["nets"]:
        sources = []
        sinks = []
        for instance, pin in net["pins"]:
            if instance not in logic:
                continue
            if pin in outputs[master_of[instance]]:
                sources.append(instance)
            else:
                sinks.append(instance)
        for instance in sinks:
            drivers[instance].extend(sources)
        for instance in sources:
            loads[instance].extend(sinks)

    # the synthesized netlist is flat, so a gate takes the most common unit of
    # the nearest named cells that it feeds, and a gate that feeds only ports
    # that of the cells that drive it
    for neighbours in (drivers, loads):
        frontier = list(units)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in neighbours[name]:
                    if other not in units:
                        votes[other][units[name]] += 1
            for other, counter in votes.items():
                units[other] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
            frontier = list(votes)
    return units, named


class Picture:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1, hollow=False):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame or fill, width, 1 if hollow else 0))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, shapes, text, x, y, height, align="left"):
        # the standard font's capitals are 0.7 of its nominal height
        region = db.TextGenerator.default_generator().text(text.upper(), self.dbu, height / 0.7, False, 0.03 * height)
        box = region.bbox()
        if align == "center":
            region.move(round(x - box.center().x), round(y - box.center().y))
        elif align == "right":
            region.move(round(x - box.right), round(y - box.bottom))
        else:
            region.move(round(x - box.left), round(y - box.bottom))
        shapes.insert(region)
        return region

    def save(self, path, width, margin):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, line_width, dither in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = int(fill.lstrip("#"), 16)
            properties.frame_color = int(frame.lstrip("#"), 16)
            properties.dither_pattern = dither
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        frame = self.top.bbox().enlarged(margin, margin)
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, frame.to_dtype(self.dbu), False)
        return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--units", action="store_true", help="color the cells by unit")
    parser.add_argument("--max-other", type=float, default=0.05,
                        help="largest share of the cells that may be left without a unit")
    parser.add_argument("--mark", action="append", default=[],
                        help="file of instances to outline on top, or a change list with added lines")
    parser.add_argument("--mark-label", default="marked cells")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()
    if args.units and not args.liberty:
        fail("--units needs the Liberty files, for the pin directions")

    masters = read_lefs(args.lef)
    marks = read_marks(args.mark)
    design = read_def(args.def_path, args.units)
    if len(design["die"]) < 2:
        fail(f"{args.def_path}: no DIEAREA")
    if not design["rows"]:
        fail(f"{args.def_path}: no rows")
    dbu = 1.0 / design["units"]
    um = design["units"]

    # placed macros and logic cells; taps, end caps and fill are left out
    macros = []
    cells = []
    marked = {}
    for name, master, place in design["components"]:
        if masters.get(master, {}).get("size") is None:
            fail(f"{args.def_path}: {name} is a {master}, which no LEF defines")
        if place is None:
            continue
        width, height = masters[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(place[0], place[1], place[0] + round(width * um), place[1] + round(height * um))
        if name.replace("\\", "") in marks:
            marked[name.replace("\\", "")] = box
        if masters[master]["class"].startswith("BLOCK"):
            macros.append((name, master, box))
        elif masters[master]["class"] in LOGIC_CLASSES:
            cells.append((name, box))
    if not macros:
        fail(f"{args.def_path}: no placed macros")
    if not cells:
        fail(f"{args.def_path}: no placed standard cells")
    unmarked = [marks[name] for name in marks if name not in marked]
    if unmarked:
        fail(f"{len(unmarked)} cells to mark are not placed in {args.def_path}: {', '.join(unmarked[:5])}")

    picture = Picture(dbu)
    die = db.Polygon([db.Point(x, y) for x, y in design["die"]]) if len(design["die"]) > 2 \
        else db.Polygon(db.Box(*design["die"][0], *design["die"][1]))
    die_box = die.bbox()

    # rows
    heights = sorted({y for _, y, _ in design["rows"]})
    row_height = min([upper - lower for lower, upper in zip(heights, heights[1:])] or [round(0.27 * um)])
    rows = db.Region([db.Box(x, y, x + length, y + row_height) for x, y, length in design["rows"]])
    picture.layer(ROW_COLOR).insert(rows.merged())

    # cells, in one color or by unit
    counts = collections.Counter()
    tags = []
    if args.units:
        logic = {name for name, _ in cells}
        outputs = read_output_pins(args.liberty)
        master_of = {name: master for name, master, _ in design["components"]}
        missing = sorted({master_of[name] for name in logic if master_of[name] not in outputs})
        if missing:
            fail(f"no Liberty file defines {', '.join(missing[:5])}")
        units, named = assign_units(design, outputs, logic)
        boxes = collections.defaultdict(list)
        for name, box in cells:
            unit = units.get(name, "other")
            counts[unit] += 1
            boxes[unit].append(box)
        traced = len(cells) - named - counts["other"]
        share = counts["other"] / len(cells)
        print(f"picture: {len(cells)} cells, {named} by name, {traced} by trace, "
              f"{counts['other']} without a unit ({100 * share:.1f}%)")
        for label, count in counts.most_common():
            print(f"  {label:28} {count:7d}")
        if share > args.max_other:
            fail(f"{100 * share:.1f}% of the cells have no unit, over the {100 * args.max_other:.1f}% allowed")
        legend = []
        for _, label, tag, color in UNITS:
            if not counts[label]:
                continue
            legend.append((label, color, f"{counts[label]:,}"))
            picture.layer(color).insert(db.Region(boxes[label]))
            if tag:
                x = statistics.median(box.center().x for box in boxes[label])
                y = statistics.median(box.center().y for box in boxes[label])
                tags.append((tag, x, y))
    else:
        picture.layer(CELL_COLOR).insert(db.Region([box for _, box in cells]))
        legend = [("placement rows", ROW_COLOR, ""), ("standard cells", CELL_COLOR, f"{len(cells):,}"),
                  ("SRAM macros", MACRO_FILL, f"{len(macros)}")]
    if args.mark:
        legend.append((args.mark_label, MARK_COLOR, f"{len(marked):,}"))
        print(f"picture: {len(marked)} cells marked as {args.mark_label}")

    picture.layer("#ffffff", DIE_COLOR, width=3, hollow=True).insert(die)

    # macros with their bank names
    macro_shapes = picture.layer(MACRO_FILL, MACRO_FRAME, width=2, hollow=args.units)
    halo_shapes = picture.layer("#ffffff")
    text_shapes = picture.layer(TEXT_COLOR)
    for name, master, box in macros:
        match = BANK.search(name.replace("\\", ""))
        label = match.group(1) if match else master
        macro_shapes.insert(box)
        height = min(6.0, 0.8 * box.width() * dbu / (0.75 * len(label)))
        picture.text(text_shapes, label, box.center().x, box.center().y, height, align="center")

    # unit tags on a white halo, so that they read over any color
    for tag, x, y in tags:
        region = picture.text(text_shapes, tag, x, y, 3.5, align="center")
        halo_shapes.insert(region.sized(round(0.6 * um)))

    # scale bar and die size under the die
    y = die_box.bottom - 10 * um
    text_shapes.insert(db.Box(die_box.left, y, die_box.left + 20 * um, y + um // 2))
    picture.text(text_shapes, "20 um", die_box.left + 23 * um, y - um, 3.5)
    size = f"{design['name']}, die {die_box.width() * dbu:.2f} x {die_box.height() * dbu:.2f} um"
    picture.text(text_shapes, size, die_box.left + 60 * um, y - um, 3.5)

    # legend beside the die for the units and under it otherwise
    swatch = 4 * um
    if args.units:
        x = die_box.right + 10 * um
        y = die_box.top - swatch
        picture.text(text_shapes, "cells by unit", x, y, 4.0)
        y -= 9 * um
        for label, color, count in legend:
            picture.layer(color, DIE_COLOR).insert(db.Box(x, y, x + swatch, y + swatch))
            picture.text(text_shapes, label, x + swatch + 2 * um, y + um // 2, 3.2)
            picture.text(text_shapes, count, x + 105 * um, y + um // 2, 3.2, align="right")
            y -= round(6.4 * um)
        y -= 2 * um
        notes = [f"{named:,} cells placed in a unit by name,",
                 f"{traced:,} by the cells that they feed",
                 "tap, end and fill cells not drawn"]
        for note in notes:
            picture.text(text_shapes, note, x, y, 2.8)
            y -= 5 * um
    else:
        x = die_box.left
        y = die_box.bottom - 22 * um
        for label, color, count in legend:
            picture.layer(color, DIE_COLOR).insert(db.Box(x, y, x + swatch, y + swatch))
            text = f"{label}  {count}" if count else label
            region = picture.text(text_shapes, text, x + swatch + 2 * um, y + um // 2, 3.5)
            x = region.bbox().right + 12 * um

    # marked cells last, so that they are drawn over everything else
    if args.mark:
        mark_shapes = picture.layer(MARK_COLOR, MARK_COLOR, width=2)
        for box in marked.values():
            mark_shapes.insert(box)

    height = picture.save(args.png, args.width, 6 * um)
    print(f"picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
