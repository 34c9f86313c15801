#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

# ps the timing view may differ from the flat block beyond the reference
# register's own spread, for the tables' interpolation and the port's net
INTERPOLATION_PS = 5.0

# The resets are bounded with -ignore_clock_latency, which a timing model
# cannot hold: its arcs carry the synchronizer's clock latency. Their arcs
# must be there, but their values are not compared
LATENCY_FREE = {"rst_n", "ring_rst_n"}

# In shift the model refers every arc to clk, so a functional port whose
# budget clock is another quarter's than its register's loses that phase.
# The top times only the scan ports in shift, and only they are compared
SHIFT_PORTS = re.compile(r"scan_(in|out)\[\d+\]|scan_phase")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"{path}:{number}: unparsed line")
        slacks[words[0]] = tuple(math.inf if word.upper() == "INF" else float(word) for word in words[1:])
    if not slacks:
        raise ValueError(f"{path}: no port")
    return slacks


def read_spreads(path):
    """late less early arrival of each clock's reference register, by mode and corner"""
    spreads = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "port_clock":
            continue
        if words[0] != "clock" or len(words) != 8:
            raise ValueError(f"{path}:{number}: unparsed line")
        mode, corner, clock, mean, early, late = words[1:7]
        spreads[(mode, corner, clock)] = float(late) - float(early)
    return spreads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("runs", nargs="+", help="MODE_CORNER")
    parser.add_argument("--clocks", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    failed = False
    try:
        spreads = read_spreads(args.clocks)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"  {'run':<12} {'ports':>5} {'slacks':>6} {'tolerance':>9} {'setup':>26} {'hold':>26}")
    for run in args.runs:
        mode, corner = run.split("_")
        try:
            block = read_slacks(folder / f"block_{run}.txt")
            top = read_slacks(folder / f"top_{run}.txt")
        except (OSError, ValueError) as error:
            print(f"FAIL {run}: {error}")
            failed = True
            continue

        # the flat block counts a budget from its reference register's late
        # arrival on one side and its early one on the other, with the common
        # path's pessimism removed only towards outputs. The views' top holds
        # both arrivals, so the two can differ by up to that register's spread
        spread = max(value for key, value in spreads.items() if key[:2] == (mode, corner))
        tolerance = spread + INTERPOLATION_PS
        faults = []
        worst = {0: (0.0, ""), 1: (0.0, "")}
        compared = 0
        for port in sorted(set(block) | set(top)):
            if port not in block or port not in top:
                faults.append(f"{port}: only in the {'block' if port in block else 'top'}")
                continue
            for side in (0, 1):
                ours, theirs = block[port][side], top[port][side]
                if math.isinf(ours) and math.isinf(theirs):
                    continue
                if math.isinf(ours) != math.isinf(theirs):
                    faults.append(f"{port}: {'setup' if side == 0 else 'hold'} slack {ours} in the block, "
                                  f"{theirs} under the top")
                    continue
                if port in LATENCY_FREE or mode == "shift" and not SHIFT_PORTS.fullmatch(port):
                    continue
                compared += 1
                difference = theirs - ours
                if abs(difference) > abs(worst[side][0]):
                    worst[side] = (difference, port)
                if abs(difference) > tolerance:
                    faults.append(f"{port}: {'setup' if side == 0 else 'hold'} slack {ours:.1f} ps in the block, "
                                  f"{theirs:.1f} ps under the top")
        summary = [f"{worst[side][0]:+7.1f} ps ({worst[side][1] or '-'})" for side in (0, 1)]
        print(f"  {run:<12} {len(block):>5} {compared:>6} {tolerance:>6.1f} ps {summary[0]:>26} {summary[1]:>26}")
        for fault in faults[:10]:
            print(f"    {fault}")
        if faults:
            print(f"FAIL {run}: {len(faults)} port slacks differ by more than {tolerance:.1f} ps or are missing")
            failed = True
    if failed:
        print("FAIL top harness")
        return 1
    print("PASS top harness: every port slack under the top within the tolerance of the block's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
