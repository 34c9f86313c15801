"""Tables the worst setup and hold paths of each mode, and shift hold by shift clock."""
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

# a path is put down to clock skew when the skew against it reaches this share
# of its data delay, and to wire delay when the wires reach this share
SKEW_SHARE = 0.5
WIRE_SHARE = 0.3

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
EDGE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(input external delay|output external delay)$")
STEP_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+)$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
STEPS = {
    "clock source latency", "clock network delay (propagated)", "max_delay", "min_delay",
    "clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
    "library recovery time", "library removal time", "output external delay",
}


class ReportError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_lines(lines, where):
    entries = []
    for number, line in lines:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        match = PIN_LINE.match(line)
        if match:
            delay, time, _, pin, cell = match.groups()
            entries.append({"kind": "pin", "delay": float(delay), "time": float(time), "pin": pin, "cell": cell})
            continue
        match = EDGE_LINE.match(line)
        if match:
            delay, time, _, step = match.groups()
            entries.append({"kind": "step", "delay": float(delay), "time": float(time), "step": step})
            continue
        match = STEP_LINE.match(line)
        if match:
            delay, time, step = match.groups()
            edge = CLOCK_EDGE.match(step)
            if edge:
                entries.append({"kind": "edge", "delay": float(delay), "time": float(time), "clock": edge.group(1)})
                continue
            if step in STEPS:
                entries.append({"kind": "step", "delay": float(delay), "time": float(time), "step": step})
                continue
        raise ReportError(f"{where}:{number}: cannot read the line: {line.rstrip()}")
    return entries


def clock_arrival(entries):
    edges = [entry for entry in entries if entry["kind"] == "edge"]
    pins = [entry for entry in entries if entry["kind"] == "pin"]
    if not edges or not pins:
        return None
    return pins[-1]["time"] - edges[0]["time"]


def read_path(block, where, macros):
    header = {}
    for _, line in block:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                header[key] = line.split(":", 1)[1].strip()
    missing = [key for key in ("Startpoint", "Endpoint", "Path Group", "Path Type") if key not in header]
    if missing:
        raise ReportError(f"{where}: a path without {', '.join(missing)}")
    start = header["Startpoint"].split()[0]
    end = header["Endpoint"].split()[0]

    texts = [text for _, text in block]
    try:
        table = next(i for i, text in enumerate(texts) if set(text.strip()) == {"-"} and text.strip()) + 1
        arrival = next(i for i in range(table, len(texts)) if TOTAL_LINE.match(texts[i])
                       and texts[i].strip().endswith("data arrival time"))
        required = next(i for i in range(arrival + 1, len(texts)) if TOTAL_LINE.match(texts[i])
                        and texts[i].strip().endswith("data required time"))
        slack_line = next(i for i in range(required, len(texts)) if SLACK_LINE.match(texts[i]))
    except StopIteration:
        raise ReportError(f"{where}: the path {start} -> {end} lacks its arrival, required time or slack") from None
    for i in range(required + 1, slack_line):
        text = texts[i].strip()
        if text and set(text) != {"-"} and not TOTAL_LINE.match(texts[i]):
            raise ReportError(f"{where}:{block[i][0]}: cannot read the line: {texts[i].rstrip()}")
    source = read_lines(block[table:arrival], where)
    target = read_lines(block[arrival + 1:required], where)
    slack = float(SLACK_LINE.match(texts[slack_line]).group(1))
    data_arrival = float(TOTAL_LINE.match(texts[arrival]).group(1))

    # the launching clock pin ends the clock network of the source side
    pin_lines = [i for i, entry in enumerate(source) if entry["kind"] == "pin"]
    launch = next((i for i in pin_lines if instance_of(source[i]["pin"]) == start and "/" in source[i]["pin"]), None)
    external = next((i for i, entry in enumerate(source) if entry.get("step") == "input external delay"), None)
    if external is not None:
        data_from = external
        launch_latency = clock_arrival(source[:external])
        launch_time = source[external - 1]["time"] if external > 0 else 0.0
    elif launch is not None:
        data_from = launch + 1
        launch_latency = clock_arrival(source[:launch + 1])
        launch_time = source[launch]["time"]
    else:
        raise ReportError(f"{where}: cannot find where the path {start} -> {end} starts")

    cell = wire = outside = 0.0
    levels = set()
    start_arc = None
    previous = source[data_from - 1] if data_from > 0 and source[data_from - 1]["kind"] == "pin" else None
    for entry in source[data_from:]:
        if entry["kind"] != "pin":
            outside += entry["delay"]
            previous = None
            continue
        if entry["cell"] in ("in", "out"):
            cell += entry["delay"]
        elif previous is not None and instance_of(previous["pin"]) == instance_of(entry["pin"]):
            cell += entry["delay"]
            if instance_of(entry["pin"]) == start:
                start_arc = entry["delay"]
            else:
                levels.add(instance_of(entry["pin"]))
        else:
            wire += entry["delay"]
        previous = entry
    if abs(launch_time + cell + wire + outside - data_arrival) > 0.01 * (len(source) + 1):
        raise ReportError(f"{where}: the steps of {start} -> {end} do not add up to its arrival {data_arrival}")

    capture_latency = clock_arrival(target)
    pessimism = sum(entry["delay"] for entry in target if entry.get("step") == "clock reconvergence pessimism")
    start_cell = source[launch]["cell"] if launch is not None else ""
    return {
        "group": header["Path Group"], "type": header["Path Type"], "start": start, "end": end,
        "slack": slack, "cell": cell, "wire": wire, "external": outside, "levels": len(levels),
        "start_arc": start_arc, "launch": launch_latency, "capture": capture_latency, "crpr": pessimism,
        "macro": start_cell in macros,
    }


def read_report(path, macros):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = list(enumerate(path.read_text().splitlines(), 1))
    starts = [i for i, (_, text) in enumerate(lines) if text.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path}: no paths")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        paths.append(read_path(lines[first:last], path, macros))
    return sorted(paths, key=lambda path: path["slack"])


def classify(path, check):
    data = path["cell"] + path["wire"]
    if path["macro"]:
        return "sram"
    if path["launch"] is not None and path["capture"] is not None:
        skew = path["capture"] - path["launch"] + path["crpr"]
        against = -skew if check == "setup" else skew
        if data > 0 and against >= SKEW_SHARE * data:
            return "skew"
    if data > 0 and path["wire"] >= WIRE_SHARE * data:
        return "wire"
    return "logic"


def number(value):
    return "" if value is None else f"{value:.1f}"


def row(mode, check, rank, path):
    skew = None
    if path["launch"] is not None and path["capture"] is not None:
        skew = path["capture"] - path["launch"]
    return {
        "mode": mode, "check": check, "rank": rank, "slack_ps": number(path["slack"]),
        "class": classify(path, check), "cell_ps": number(path["cell"]), "wire_ps": number(path["wire"]),
        "levels": path["levels"], "start_arc_ps": number(path["start_arc"]),
        "launch_ps": number(path["launch"]), "capture_ps": number(path["capture"]),
        "skew_ps": number(skew), "crpr_ps": number(path["crpr"]), "group": path["group"],
        "start": path["start"], "end": path["end"],
    }


COLUMNS = [("mode", 7), ("check", 6), ("rank", 4), ("slack_ps", 9), ("class", 6), ("cell_ps", 8),
           ("wire_ps", 8), ("levels", 6), ("start_arc_ps", 12), ("launch_ps", 9), ("capture_ps", 10),
           ("skew_ps", 8), ("crpr_ps", 8), ("group", 12), ("start", 0), ("end", 0)]


def table(rows, columns):
    lines = ["  ".join(f"{name:>{width}}" if width else name for name, width in columns)]
    for entry in rows:
        lines.append("  ".join(f"{str(entry[name]):>{width}}" if width else str(entry[name]) for name, width in columns))
    return lines


def read_sinks(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    arrivals = {}
    with path.open() as file:
        reader = csv.reader(file)
        if next(reader, None) != ["clock", "pin", "kind", "early_ps", "late_ps"]:
            raise ReportError(f"{path}: not a sink list")
        for number_, fields in enumerate(reader, 2):
            if len(fields) != 5:
                raise ReportError(f"{path}:{number_}: cannot read the line")
            clock, _, _, early, late = fields
            if clock == "none":
                continue
            try:
                arrivals.setdefault(clock, []).append((float(early) + float(late)) / 2)
            except ValueError:
                raise ReportError(f"{path}:{number_}: cannot read the arrival") from None
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--shift-mode", default="shift")
    parser.add_argument("--shift-clocks", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    macros = set(args.macros.split())

    rows = []
    for mode in args.modes.split():
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            if not (args.reports / f"{mode}.{corner}.done").is_file():
                raise ReportError(f"{mode} at the {corner} corner: the session did not finish")
            paths = read_report(args.reports / f"{mode}.{corner}.{check}.rpt", macros)
            if len(paths) < args.count:
                raise ReportError(f"{mode} {check}: {len(paths)} paths, {args.count} expected")
            rows += [row(mode, check, rank, path) for rank, path in enumerate(paths[:args.count], 1)]

    # shift hold by capturing clock, with the spread of that clock's own tree
    sinks = read_sinks(args.reports / f"{args.shift_mode}.fast.sinks.csv")
    shift_rows = []
    trees = []
    for clock in args.shift_clocks.split():
        paths = read_report(args.reports / f"{args.shift_mode}.fast.hold.{clock}.rpt", macros)
        if len(paths) < args.count:
            raise ReportError(f"{clock} hold: {len(paths)} paths, {args.count} expected")
        if clock not in sinks:
            raise ReportError(f"{clock}: no sinks in the shift mode at the fast corner")
        arrivals = sinks[clock]
        trees.append({"clock": clock, "sinks": len(arrivals), "min_ps": number(min(arrivals)),
                      "mean_ps": number(statistics.fmean(arrivals)), "max_ps": number(max(arrivals)),
                      "tree_skew_ps": number(max(arrivals) - min(arrivals)), "worst_hold_ps": number(paths[0]["slack"])})
        for rank, path in enumerate(paths[:args.count], 1):
            entry = row(args.shift_mode, "hold", rank, path)
            entry["clock"] = clock
            shift_rows.append(entry)

    args.out.mkdir(parents=True, exist_ok=True)
    names = [name for name, _ in COLUMNS]
    with (args.out / "worst_paths.csv").open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["section", "clock"] + names)
        writer.writeheader()
        for entry in rows:
            writer.writerow({"section": "worst", "clock": "", **entry})
        for entry in shift_rows:
            writer.writerow({"section": "shift_hold", **entry})
    with (args.out / "shift_trees.csv").open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(trees[0]))
        writer.writeheader()
        writer.writerows(trees)

    text = [f"worst {args.count} setup paths at the slow corner and hold paths at the fast corner, in ps",
            "cell_ps and wire_ps: data path from the launching clock pin, levels: cells between start and end point",
            "start_arc_ps: clock to output of the launching register or macro",
            "launch_ps, capture_ps: clock latency at the launching and capturing clock pin as the check times it",
            "skew_ps: capture_ps - launch_ps, crpr_ps: reconvergence credit of the check",
            f"class: sram (launched by a macro), skew (skew net of crpr against the check at least {SKEW_SHARE:.0%} "
            f"of cell and wire delay), wire (wires at least {WIRE_SHARE:.0%} of it), else logic", ""]
    text += table(rows, COLUMNS)
    text += ["", f"shift hold at the fast corner by capturing clock, with the spread of its tree (mean of early "
             f"and late arrival at every sink)", ""]
    text += table(trees, [("clock", 10), ("sinks", 5), ("min_ps", 7), ("mean_ps", 7), ("max_ps", 7),
                          ("tree_skew_ps", 12), ("worst_hold_ps", 13)])
    text.append("")
    text += table(shift_rows, [("clock", 10)] + [column for column in COLUMNS if column[0] not in ("mode", "check")])
    (args.out / "worst_paths.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"path summary: {error}")
