#!/usr/bin/env python3
"""Switching per core cycle in the scan shift window, by quarter, with and without the stagger."""

import argparse
import gzip
import os
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

QUARTERS = 4
OTHER = QUARTERS
GROUPS = [f"shift_clk{k}" for k in range(QUARTERS)] + ["other"]
RUNS = ["staggered", "one_clock"]
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
TT_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
TT_FLAVOURS = ["RVT", "LVT", "SLVT"]


class ShiftCurrentError(Exception):
    pass


# pin capacitance

def liberty_paths():
    folder = PLATFORM / "lib/NLDM"
    paths = []
    for family in TT_FAMILIES:
        for flavour in TT_FLAVOURS:
            found = sorted(p for p in folder.glob(f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")
                           if "_FAKE" not in p.name)
            if not found:
                raise ShiftCurrentError(f"no typical library for {family} {flavour} in {folder}")
            paths.append(found[-1])
    return paths + [folder / name for name in netlist.MACRO_LIBS]


LIB_GROUP = re.compile(r"^\s*(cell|pin|bus)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
LIB_CAP = re.compile(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;")
LIB_UNIT = re.compile(r"^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)")


def read_pin_caps(paths):
    """Input pin capacitance in fF, keyed by (cell, pin)."""
    caps = {}
    for path in paths:
        if not pathlib.Path(path).exists():
            raise ShiftCurrentError(f"cell library {path} not found")
        opener = gzip.open if str(path).endswith(".gz") else open
        scale = None
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                unit = LIB_UNIT.match(line)
                if unit:
                    scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1000.0}[unit.group(2).lower()]
                group = LIB_GROUP.match(line)
                if group:
                    if group.group(1) == "cell":
                        cell = group.group(2).strip()
                        cell_depth = depth + 1
                    elif cell is not None and pin is None:
                        pin = group.group(2).strip()
                        pin_depth = depth + 1
                capacitance = LIB_CAP.match(line)
                if capacitance and cell is not None and pin is not None and depth == pin_depth:
                    if scale is None:
                        raise ShiftCurrentError(f"{path}: no capacitive_load_unit before cell {cell}")
                    caps[(cell, pin)] = float(capacitance.group(1)) * scale
                depth += line.count("{") - line.count("}")
                if pin is not None and depth < pin_depth:
                    pin = None
                if cell is not None and depth < cell_depth:
                    cell = None
    return caps


def read_wire_caps(path):
    """Wire capacitance per micron of signal and clock nets, from the platform's set_wire_rc."""
    path = pathlib.Path(path)
    if not path.exists():
        raise ShiftCurrentError(f"wire RC file {path} not found")
    caps = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\b.*-capacitance\s+([0-9.eE+-]+)", line)
        if match:
            caps[match.group(1)] = float(match.group(2))
    if set(caps) != {"signal", "clock"}:
        raise ShiftCurrentError(f"{path}: no set_wire_rc for both signal and clock nets")
    return caps


# placement, for the wire estimate

def read_placement(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise ShiftCurrentError(f"DEF {path} not found")
    text = path.read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ShiftCurrentError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))
    places = {}
    pins = {}
    for section, target in (("COMPONENTS", places), ("PINS", pins)):
        block = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.S | re.M)
        if not block:
            raise ShiftCurrentError(f"{path}: no {section} section")
        for entry in block.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            located = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if located:
                target[name] = (int(located.group(1)) * scale, int(located.group(2)) * scale)
    if not places:
        raise ShiftCurrentError(f"{path}: no placed component")
    return places, pins


# nets by quarter

class Nets:
    def __init__(self, design, pin_caps, wire_caps, places, pins):
        self.design = design
        self.group = {}
        self.tree = set()
        self.capacitance = {}
        self.flop_quarter = {}
        self._trees()
        self._sequential()
        self._logic()
        self._capacitance(pin_caps, wire_caps, places, pins)

    def _follow(self, root, label):
        design = self.design
        waiting = [root]
        while waiting:
            net = waiting.pop()
            if net in self.group:
                continue
            self.group[net] = label
            self.tree.add(net)
            for name, pin in design.sinks.get(net, []):
                instance = design.instances[name]
                cell = design.cell(instance)
                if cell is None or cell.ff is not None:
                    continue
                if cell.icg:
                    if pin == "CLK":
                        waiting += [instance.pins[out] for out in cell.outputs() if out in instance.pins]
                    continue
                if not all(out in cell.functions for out in cell.outputs()):
                    continue
                waiting += [instance.pins[out] for out in cell.outputs() if out in instance.pins]

    def _trees(self):
        design = self.design
        for quarter in range(QUARTERS):
            name = f"u_clock_ctrl.u_shift_buf_{quarter}"
            instance = design.instances.get(name)
            if instance is None or "Y" not in instance.pins:
                raise ShiftCurrentError(f"shift clock buffer {name} not found in {design.path}")
            self._follow(instance.pins["Y"], quarter)
        for port in ("clk", "ring_clk"):
            if port not in design.inputs:
                raise ShiftCurrentError(f"clock port {port} not found in {design.path}")
            self._follow(port, OTHER)

    def _clock_group(self, instance, cell):
        if cell.ff is not None:
            net = instance.pins.get(cell.ff["clocked_on"])
        else:
            net = instance.pins.get("clk")
        return self.group.get(net, OTHER) if net in self.tree else OTHER

    def _sequential(self):
        design = self.design
        self.sources = {}
        for name, instance in design.instances.items():
            cell = design.cell(instance)
            if cell is None or cell.icg:
                continue
            macro = not all(out in cell.functions for out in cell.outputs())
            if cell.ff is None and not macro:
                continue
            group = self._clock_group(instance, cell)
            self.flop_quarter[name] = group
            for pin in cell.outputs():
                for key in [pin] + [p for p in instance.pins if p.startswith(pin + "[")]:
                    net = instance.pins.get(key)
                    if net is not None and net not in self.group:
                        self.group[net] = group
                        self.sources[net] = group

    def _logic(self):
        # each net of the logic belongs to the quarter with the most flops
        # and memories in its fan-in cone, ties to the lower quarter.
        design = self.design
        bit = {}
        masks = [0] * QUARTERS
        for index, name in enumerate(sorted(self.flop_quarter)):
            group = self.flop_quarter[name]
            bit[name] = 1 << index
            if group < QUARTERS:
                masks[group] |= 1 << index
        cone = {}
        for net in self.sources:
            cone[net] = bit[design.driver[net][0]]

        cells = {}
        for name, instance in design.instances.items():
            cell = design.cell(instance)
            if cell is None or cell.ff is not None or cell.icg or name in self.flop_quarter:
                continue
            outputs = [instance.pins[pin] for pin in cell.outputs() if pin in instance.pins]
            if outputs and not all(net in self.tree for net in outputs):
                cells[name] = (instance, cell, outputs)
        waiting = {}
        users = {}
        for name, (instance, cell, outputs) in cells.items():
            count = 0
            for pin, net in instance.pins.items():
                if cell.pins.get(pin.split("[")[0]) != "input":
                    continue
                driver = design.driver.get(net)
                if driver is not None and driver[0] in cells:
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            instance, cell, outputs = cells[name]
            mask = 0
            for pin, net in instance.pins.items():
                if cell.pins.get(pin.split("[")[0]) == "input":
                    mask |= cone.get(net, 0)
            for net in outputs:
                cone[net] = mask
                if net in self.group:
                    continue
                counts = [(mask & masks[quarter]).bit_count() for quarter in range(QUARTERS)]
                self.group[net] = counts.index(max(counts)) if max(counts) > 0 else OTHER
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if done != len(cells):
            raise ShiftCurrentError(f"{len(cells) - done} cells of the logic lie on a loop")
        for net in self.design.inputs:
            self.group.setdefault(net, OTHER)

    def _capacitance(self, pin_caps, wire_caps, places, pins):
        design = self.design
        missing = []
        for net in set(design.driver) | set(design.sinks) | set(design.inputs):
            load = 0.0
            points = []
            for name, pin in design.sinks.get(net, []):
                instance = design.instances[name]
                cap = pin_caps.get((instance.master, pin.split("[")[0]))
                if cap is None:
                    missing.append(f"{instance.master}/{pin}")
                    continue
                load += cap
                points.append(name)
            driver = design.driver.get(net)
            if driver is not None:
                points.append(driver[0])
            located = []
            for name in points:
                if name not in places:
                    raise ShiftCurrentError(f"instance {name} of net {net} is not placed in the DEF")
                located.append(places[name])
            if net in pins:
                located.append(pins[net])
            if len(located) > 1:
                xs = [x for x, _ in located]
                ys = [y for _, y in located]
                length = max(xs) - min(xs) + max(ys) - min(ys)
                load += length * wire_caps["clock" if net in self.tree else "signal"]
            self.capacitance[net] = load
        if missing:
            raise ShiftCurrentError(f"no input capacitance for {len(missing)} pins, such as {missing[0]}")


# simulation log and dump

def read_windows(path):
    path = pathlib.Path(path)
    if not path.exists():
        raise ShiftCurrentError(f"simulation log {path} not found")
    text = path.read_text(errors="replace")
    if not re.search(r"^PASS shift$", text, re.M):
        raise ShiftCurrentError(f"{path}: the shift run did not pass")
    misses = re.findall(r"^MISS .*$", text, re.M)
    if misses:
        raise ShiftCurrentError(f"{path}: {len(misses)} misses, such as {misses[0]}")
    windows = []
    for line in re.findall(r"^FIGURE shift_window_ns .*$", text, re.M):
        match = re.fullmatch(r"FIGURE shift_window_ns (\d+) ([0-9.]+) ([0-9.]+)", line.strip())
        if not match:
            raise ShiftCurrentError(f"{path}: unparsed window line: {line}")
        windows.append((int(match.group(1)), round(float(match.group(2)) * 1000), round(float(match.group(3)) * 1000)))
    if [phase for phase, _, _ in windows] != [1, 2]:
        raise ShiftCurrentError(f"{path}: expected the windows of shift phases 1 and 2, found {len(windows)}")
    return [(start, end) for _, start, end in windows]


class Bins:
    def __init__(self, windows, period):
        self.windows = []
        offset = 0
        for start, end in windows:
            if end <= start or (end - start) % period:
                raise ShiftCurrentError(f"window {start} to {end} ps is not a whole number of {period} ps cycles")
            self.windows.append((start, end, offset))
            offset += (end - start) // period
        self.count = offset
        self.period = period
        self.toggles = [[0] * offset for _ in GROUPS]
        self.charge = [[0.0] * offset for _ in GROUPS]
        self.tree = [[0] * offset for _ in range(QUARTERS)]
        self.unknown = [0] * offset

    def index(self, time_ps):
        for start, end, offset in self.windows:
            if start <= time_ps < end:
                return offset + (time_ps - start) // self.period
        return None


def read_header(handle, path):
    codes = {}
    scope = []
    timescale = None
    statement = []
    for line in handle:
        statement += line.decode(errors="replace").split()
        if "$end" not in statement:
            continue
        words, statement = statement, []
        keyword = words[0]
        if keyword == "$enddefinitions":
            if timescale != "1ps":
                raise ShiftCurrentError(f"{path}: timescale {timescale}, expected 1ps")
            return codes
        if keyword == "$timescale":
            timescale = "".join(words[1:-1])
        elif keyword == "$scope":
            scope.append(words[2])
        elif keyword == "$upscope":
            scope.pop()
        elif keyword == "$var" and scope[1:] == ["dut"]:
            width, code, name = int(words[2]), words[3], words[4]
            # an escaped name keeps its backslash in the dump but not in the netlist's names
            name = name.removeprefix("\\")
            if len(words) > 6:
                select = re.fullmatch(r"\[(\d+):(\d+)\]", words[5])
                if not select:
                    raise ShiftCurrentError(f"{path}: unparsed range of {name}: {words[5]}")
                high, low = int(select.group(1)), int(select.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
            else:
                bits = [name]
            if len(bits) != width:
                raise ShiftCurrentError(f"{path}: width of {name} does not match its range")
            codes.setdefault(code.encode(), []).extend(bits)
    raise ShiftCurrentError(f"{path}: no $enddefinitions")


def read_dump(path, nets, bins):
    path = pathlib.Path(path)
    if not path.exists():
        raise ShiftCurrentError(f"dump {path} not found")
    design = nets.design
    with open(path, "rb") as handle:
        codes = read_header(handle, path)
        dumped = {bit for bits in codes.values() for bit in bits}
        missing = [net for net in design.driver if net not in dumped]
        if missing:
            raise ShiftCurrentError(f"{path}: {len(missing)} driven nets are not dumped, such as {missing[0]}")
        unknown = [bit for bit in dumped if bit not in nets.group]
        if unknown:
            raise ShiftCurrentError(f"{path}: {len(unknown)} dumped nets are not in the netlist, such as {unknown[0]}")

        # per code: last value, then group, capacitance and tree quarter of each bit
        state = {}
        for code, bits in codes.items():
            entry = [b"x" * len(bits)]
            for bit in bits:
                group = nets.group[bit]
                entry.append((group, nets.capacitance.get(bit, 0.0),
                              group if bit in nets.tree and group < QUARTERS else None))
            state[code] = entry
        clock = state[next(code for code, bits in codes.items() if bits == ["clk"])]
        clock_edges = [0] * bins.count
        toggles, charge, tree = bins.toggles, bins.charge, bins.tree
        known = (b"0", b"1")
        slot = None
        counting = False
        last_time = None
        for line in handle:
            first = line[:1]
            if first == b"0" or first == b"1":
                entry = state.get(line[1:].rstrip())
                if entry is None:
                    raise ShiftCurrentError(f"{path}: undeclared code: {line.strip().decode(errors='replace')}")
                old = entry[0]
                if old == first:
                    continue
                entry[0] = first
                if slot is None or counting is not True:
                    continue
                if old in known:
                    group, cap, quarter = entry[1]
                    toggles[group][slot] += 1
                    charge[group][slot] += cap
                    if quarter is not None:
                        tree[quarter][slot] += 1
                    if entry is clock:
                        clock_edges[slot] += 1
                else:
                    bins.unknown[slot] += 1
                continue
            if first == b"#":
                last_time = int(line[1:])
                slot = bins.index(last_time)
                continue
            if first == b"$":
                word = line.split()[0]
                if word in (b"$dumpvars", b"$dumpon", b"$dumpall"):
                    counting = False
                elif word == b"$dumpoff":
                    counting = None
                elif word == b"$end":
                    counting = counting is not None
                continue
            if first in (b"b", b"B"):
                parts = line[1:].split()
                if len(parts) != 2:
                    raise ShiftCurrentError(f"{path}: unparsed line: {line.strip().decode(errors='replace')}")
                text, code = parts[0].lower(), parts[1]
            elif first in (b"x", b"X", b"z", b"Z"):
                text, code = first.lower(), line[1:].rstrip()
            elif not line.strip():
                continue
            else:
                raise ShiftCurrentError(f"{path}: unparsed line: {line.strip().decode(errors='replace')}")
            entry = state.get(code)
            if entry is None:
                raise ShiftCurrentError(f"{path}: undeclared code: {line.strip().decode(errors='replace')}")
            old = entry[0]
            width = len(old)
            if len(text) < width:
                text = (text[:1] if text[:1] in (b"x", b"z") else b"0") * (width - len(text)) + text
            elif len(text) > width:
                raise ShiftCurrentError(f"{path}: value {text.decode()} wider than {width} bits")
            if counting is None:
                continue
            entry[0] = text
            if slot is None or not counting or old == text:
                continue
            for position in range(width):
                before, after = old[position], text[position]
                if before == after:
                    continue
                if before in b"01" and after in b"01":
                    group, cap, quarter = entry[1 + position]
                    toggles[group][slot] += 1
                    charge[group][slot] += cap
                    if quarter is not None:
                        tree[quarter][slot] += 1
                else:
                    bins.unknown[slot] += 1
    if last_time is None or last_time < bins.windows[-1][1] - bins.period // 2:
        raise ShiftCurrentError(f"{path}: the dump ends at {last_time} ps, before the last window ends")
    short = [index for index, count in enumerate(clock_edges) if count != 2]
    if short:
        raise ShiftCurrentError(f"{path}: {len(short)} cycles of the window without both edges of clk, "
                                f"the first is cycle {short[0]}")
    return bins


# figures

def summary(bins, supply, period):
    rows = []
    for group in range(len(GROUPS) + 1):
        if group < len(GROUPS):
            toggles = bins.toggles[group]
            charge = bins.charge[group]
        else:
            toggles = [sum(column) for column in zip(*bins.toggles)]
            charge = [sum(column) for column in zip(*bins.charge)]
        power = [0.5 * supply * supply * cap / period for cap in charge]
        peak = max(range(bins.count), key=lambda i: toggles[i])
        rows.append({"mean": sum(toggles) / bins.count, "peak": toggles[peak], "peak_cycle": peak,
                     "mean_net_mw": sum(power) / bins.count, "peak_net_mw": max(power)})
    return rows


def check_clocks(label, bins):
    active = [i for i in range(bins.count) if any(bins.tree[q][i] for q in range(QUARTERS))]
    together = [i for i in active if all(bins.tree[q][i] for q in range(QUARTERS))]
    if not active:
        raise ShiftCurrentError(f"{label}: no cycle with a toggle of a quarter's clock tree")
    if label == "one_clock" and len(together) != len(active):
        raise ShiftCurrentError(f"one_clock: {len(active) - len(together)} of {len(active)} cycles switch "
                                f"the quarter trees apart, so the shift clocks were not forced together")
    if label == "staggered" and together:
        raise ShiftCurrentError(f"staggered: {len(together)} cycles switch all four quarter trees")
    return len(active), len(together)


def table(results, scale, args):
    lines = [f"Shift current, netlist {args.netlist}, run {args.run}",
             f"{args.supply} V, {args.period} ps a cycle, {results['staggered']['cycles']} cycles of the shift window "
             f"in each case, power scaled at {scale * 1000:.3f} uW a toggle "
             f"({args.power_mw} mW, run {args.power_run})",
             ""]
    header = (f"{'case':<10} {'quarter':<11} {'mean tgl':>9} {'peak tgl':>9} {'mean mW':>8} {'peak mW':>8} "
              f"{'net mean mW':>12} {'net peak mW':>12}")
    lines += [header, "-" * len(header)]
    for label in RUNS:
        for name, row in zip(GROUPS + ["total"], results[label]["rows"]):
            lines.append(f"{label:<10} {name:<11} {row['mean']:9.0f} {row['peak']:9d} {row['mean'] * scale:8.2f} "
                         f"{row['peak'] * scale:8.2f} {row['mean_net_mw']:12.2f} {row['peak_net_mw']:12.2f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the netlist")
    parser.add_argument("--wire-rc", default=str(PLATFORM / "setRC.tcl"))
    for label in RUNS:
        parser.add_argument(f"--{label.replace('_', '-')}-log", required=True)
        parser.add_argument(f"--{label.replace('_', '-')}-dump", required=True)
    parser.add_argument("--power-mw", type=float, required=True, help="shift workload power of sign-off")
    parser.add_argument("--power-run", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the netlist")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--period", type=int, default=1250, help="core cycle in ps")
    parser.add_argument("--out", required=True, help="folder for the table and the figures")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        for label in RUNS:
            for kind in ("log", "dump"):
                path = pathlib.Path(getattr(args, f"{label}_{kind}"))
                if not path.is_file() or path.stat().st_size == 0:
                    raise ShiftCurrentError(f"{label} {kind} {path} is missing or empty")
        design = netlist.load(args.netlist)
        places, pins = read_placement(args.def_path)
        nets = Nets(design, read_pin_caps(liberty_paths()), read_wire_caps(args.wire_rc), places, pins)
        counts = [0] * len(GROUPS)
        for net in design.driver:
            counts[nets.group.get(net, OTHER)] += 1
        print(f"  nets by quarter: {' '.join(f'{g} {c}' for g, c in zip(GROUPS, counts))}")
        print(f"  clock tree nets: {len(nets.tree)}")
        results = {}
        for label in RUNS:
            windows = read_windows(getattr(args, f"{label}_log"))
            bins = read_dump(getattr(args, f"{label}_dump"), nets, Bins(windows, args.period))
            active, together = check_clocks(label, bins)
            results[label] = {"rows": summary(bins, args.supply, args.period), "bins": bins, "cycles": bins.count}
            unknown = [sum(bins.unknown[offset:offset + (end - start) // args.period])
                       for start, end, offset in bins.windows]
            print(f"  {label}: {bins.count} cycles, {active} with a quarter clock edge, {together} with all four")
            print(f"  {label}: changes to or from x or z, not counted: {' and '.join(map(str, unknown))} "
                  f"in shift phases 1 and 2")
    except (ShiftCurrentError, netlist.CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("FAIL shift_current")
        return 1

    if results["staggered"]["cycles"] != results["one_clock"]["cycles"]:
        print("FAIL the two runs have windows of different length")
        print("FAIL shift_current")
        return 1
    total = results["staggered"]["rows"][-1]["mean"]
    if total <= 0:
        print("FAIL no toggle in the staggered shift window")
        print("FAIL shift_current")
        return 1
    scale = args.power_mw / total

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = table(results, scale, args)
    (out / "shift_current.txt").write_text(text)
    with open(out / "shift_current.csv", "w") as handle:
        handle.write("case,quarter,mean_toggles,peak_toggles,peak_cycle,mean_mw,peak_mw,net_mean_mw,net_peak_mw\n")
        for label in RUNS:
            for name, row in zip(GROUPS + ["total"], results[label]["rows"]):
                handle.write(f"{label},{name},{row['mean']:.1f},{row['peak']},{row['peak_cycle']},"
                             f"{row['mean'] * scale:.3f},{row['peak'] * scale:.3f},"
                             f"{row['mean_net_mw']:.3f},{row['peak_net_mw']:.3f}\n")
    with open(out / "shift_current_cycles.csv", "w") as handle:
        handle.write("case,cycle," + ",".join(GROUPS) + "\n")
        for label in RUNS:
            bins = results[label]["bins"]
            for cycle in range(bins.count):
                handle.write(f"{label},{cycle}," + ",".join(str(bins.toggles[g][cycle]) for g in range(len(GROUPS)))
                             + "\n")
    print(text, end="")
    for label in RUNS:
        row = results[label]["rows"][-1]
        print(f"FIGURE shift_current_{label}_toggles mean {row['mean']:.0f} peak {row['peak']}")
    ratio = results["one_clock"]["rows"][-1]["peak"] / results["staggered"]["rows"][-1]["peak"]
    print(f"FIGURE shift_current_peak_ratio {ratio:.2f}")
    print(f"  {time.monotonic() - started:.0f} s, table in {out / 'shift_current.txt'}")
    print("PASS shift_current")
    return 0


if __name__ == "__main__":
    sys.exit(main())
