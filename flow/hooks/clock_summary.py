"""Tables the insertion delay and skew of every clock in every mode at both corners."""
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

SKEW_LINES = [
    re.compile(r"^-?\d+\.\d+ (source|target) latency \S+ [\^v]$"),
    re.compile(r"^-?\d+\.\d+ clock uncertainty$"),
    re.compile(r"^-?\d+\.\d+ CRPR$"),
    re.compile(r"^-+$"),
]


class ReportError(Exception):
    pass


def read_sinks(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    sinks = {}
    unclocked = []
    with path.open() as file:
        reader = csv.reader(file)
        if next(reader, None) != ["clock", "pin", "kind", "early_ps", "late_ps"]:
            raise ReportError(f"{path}: not a sink list")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 5 or fields[2] not in ("register", "macro"):
                raise ReportError(f"{path}:{number}: cannot read the line")
            clock, pin, kind, early, late = fields
            if clock == "none":
                unclocked.append(pin)
                continue
            try:
                arrival = (float(early) + float(late)) / 2
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read the arrival") from None
            sinks.setdefault(clock, []).append((kind, arrival, pin))
    return sinks, unclocked


def read_skew(path, check):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    skews = {}
    clock = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            continue
        match = re.match(r"^Clock (\S+)$", text)
        if match:
            clock = match.group(1)
            continue
        match = re.match(rf"^(-?\d+\.\d+) {check} skew$", text)
        if match and clock is not None:
            skews[clock] = float(match.group(1))
            continue
        if clock is None or not any(pattern.match(text) for pattern in SKEW_LINES):
            raise ReportError(f"{path}:{number}: cannot read the line: {text}")
    return skews


def spread(values):
    return max(values) - min(values) if values else None


def number(value):
    return "" if value is None else f"{value:.1f}"


COLUMNS = [("mode", 7), ("corner", 6), ("clock", 10), ("sinks", 5), ("macros", 6), ("min_ps", 6), ("mean_ps", 7),
           ("max_ps", 6), ("skew_ps", 7), ("register_skew_ps", 16), ("macro_min_ps", 12), ("macro_max_ps", 12),
           ("setup_skew_ps", 13), ("hold_skew_ps", 12), ("earliest_sink", 0), ("latest_sink", 0)]


def table(rows, columns):
    lines = ["  ".join(f"{name:>{width}}" if width else name for name, width in columns)]
    for row in rows:
        lines.append("  ".join(f"{str(row[name]):>{width}}" if width else str(row[name]) for name, width in columns))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--clocks", required=True, help="MODE:CLOCK,CLOCK ... for every mode")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--macros", type=int, required=True, help="SRAM clock pins expected in every mode")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    notes = []
    for entry in args.clocks.split():
        mode, _, names = entry.partition(":")
        expected = names.split(",")
        for corner in args.corners.split():
            where = f"{mode} at the {corner} corner"
            if not (args.reports / f"{mode}.{corner}.done").is_file():
                raise ReportError(f"{where}: the session did not finish")
            sinks, unclocked = read_sinks(args.reports / f"{mode}.{corner}.sinks.csv")
            setup = read_skew(args.reports / f"{mode}.{corner}.skew_setup.rpt", "setup")
            hold = read_skew(args.reports / f"{mode}.{corner}.skew_hold.rpt", "hold")
            macro_pins = {pin for entries in sinks.values() for kind, _, pin in entries if kind == "macro"}
            if len(macro_pins) != args.macros:
                raise ReportError(f"{where}: {len(macro_pins)} SRAM clock pins with a clock, {args.macros} expected")
            unexpected = sorted(set(sinks) - set(expected))
            if unexpected:
                raise ReportError(f"{where}: clocks not expected in this mode: {' '.join(unexpected)}")
            for clock in expected:
                if clock not in sinks:
                    raise ReportError(f"{where}: no sink of {clock}")
                if clock not in setup or clock not in hold:
                    raise ReportError(f"{where}: report_clock_skew gives no figure for {clock}")
                arrivals = [arrival for _, arrival, _ in sinks[clock]]
                registers = [arrival for kind, arrival, _ in sinks[clock] if kind == "register"]
                macros = [arrival for kind, arrival, _ in sinks[clock] if kind == "macro"]
                first = min(sinks[clock], key=lambda sink: sink[1])
                last = max(sinks[clock], key=lambda sink: sink[1])
                rows.append({
                    "mode": mode, "corner": corner, "clock": clock, "sinks": len(arrivals), "macros": len(macros),
                    "min_ps": number(min(arrivals)), "mean_ps": number(statistics.fmean(arrivals)),
                    "max_ps": number(max(arrivals)), "skew_ps": number(spread(arrivals)),
                    "register_skew_ps": number(spread(registers)),
                    "macro_min_ps": number(min(macros) if macros else None),
                    "macro_max_ps": number(max(macros) if macros else None),
                    "setup_skew_ps": number(setup[clock]), "hold_skew_ps": number(hold[clock]),
                    "earliest_sink": first[2], "latest_sink": last[2],
                })
            if unclocked:
                notes.append(f"{where}: {len(unclocked)} sinks without a rising clock, first {unclocked[0]}")

    args.out.mkdir(parents=True, exist_ok=True)
    with (args.out / "clock_tree.csv").open("w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    text = ["clock arrival at every sink (register and macro clock pins), mean of early and late, in ps",
            "skew_ps is max - min over all sinks, register_skew_ps over the registers alone;",
            "setup_skew_ps and hold_skew_ps are report_clock_skew's, with uncertainty and CRPR", ""]
    text += table(rows, COLUMNS)
    text += [""] + (notes or ["every sink has a rising clock in every mode and corner"])
    (args.out / "clock_tree.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        sys.exit(f"clock summary: {error}")
