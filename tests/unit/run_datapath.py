#!/usr/bin/env python3
"""Build and run the datapath unit testbenches in Verilator.

Exits 1 when a unit fails to build, fails to run, reports a miss, or prints
no result line.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
RTL = os.path.join(ROOT, "rtl")
HERE = os.path.join(ROOT, "tests", "unit")

SHARED = [
    "vpu_pkg.sv",
    "vpu_clock_gate.sv",
    "vpu_fmt_to_f19.sv",
    "vpu_f19_round.sv",
    "vpu_f19_recip.sv",
    "vpu_f19_max.sv",
    "vpu_exp_scale.sv",
    "vpu_exp_pow2.sv",
    "vpu_fp32_add.sv",
]

UNITS = ["vpu_lane", "vpu_reduce_tree", "vpu_row_accum", "vpu_dequant", "vpu_requant"]

RESULT = re.compile(r"^RESULT (\S+) cycles (\d+) checks (\d+) misses (\d+)$", re.M)


def default_cell_model():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")


def run_unit(unit, args):
    build = os.path.join(args.build, unit)
    os.makedirs(build, exist_ok=True)
    sources = [os.path.join(RTL, name) for name in SHARED]
    sources += [os.path.join(RTL, unit + ".sv"), os.path.join(HERE, "tb_" + unit + ".sv"), args.cells]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", str(args.threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", "tb_" + unit, "-Mdir", build, "-o", "sim",
    ] + sources
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-3000:] + built.stderr[-3000:])
        return False, f"{unit}: build failed"
    ran = subprocess.run([os.path.join(build, "sim"), "+cases=" + os.path.abspath(args.cases)],
                         capture_output=True, text=True, timeout=600)
    output = ran.stdout + ran.stderr
    for line in output.splitlines():
        if line.startswith("MISS"):
            print(f"{unit}: {line}")
    match = RESULT.search(output)
    if not match:
        print(output[-2000:])
        return False, f"{unit}: no result line (exit {ran.returncode})"
    checks = int(match.group(3))
    misses = int(match.group(4))
    summary = f"{unit}: {match.group(2)} cycles, {checks} checks, {misses} misses"
    return ran.returncode == 0 and misses == 0 and checks > 0, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "unit"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "datapath", "unit"))
    parser.add_argument("--cells", default=default_cell_model())
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("units", nargs="*", default=UNITS)
    args = parser.parse_args()
    if not os.path.isfile(args.cells):
        print(f"FAIL: clock gate cell model not found: {args.cells}")
        return 1
    failed = 0
    for unit in args.units:
        passed, summary = run_unit(unit, args)
        print(("PASS " if passed else "FAIL ") + summary)
        failed += not passed
    print(f"{len(args.units) - failed} of {len(args.units)} units passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
