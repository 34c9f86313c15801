#!/usr/bin/env python3
"""Build and run the clock, reset and ring unit testbenches in Verilator.

Exits 1 if a build fails, a run fails or times out, or a run prints no PASS line.
"""

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
STDCELL = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
RTL = [
    "vpu_pkg.sv",
    "vpu_clock_gate.sv",
    "vpu_clock_mux.sv",
    "vpu_sync.sv",
    "vpu_reset_sync.sv",
    "vpu_clock_ctrl.sv",
    "vpu_ring_node.sv",
    "vpu_config.sv",
]
BENCHES = {
    "tb_clock": ["shift", "reset_timing"],
    "tb_ring": [
        "hop_addressing",
        "ring_reset_one_write",
        "ring_reset_two_writes",
        "ring_reset_mid_transfer",
        "ring_reset_pulse_in_frame",
        "frame_at_ring_reset_end",
        "core_reset_one_write",
        "core_reset_two_writes",
        "write_during_core_reset",
        "short_core_reset",
    ],
}
TIMEOUT_S = 600


def rtl_files(override):
    files = []
    for name in RTL:
        path = ROOT / "rtl" / name
        if override is not None and (override / name).exists():
            path = override / name
        files.append(str(path))
    return files


def build(bench, build_dir, override):
    obj_dir = build_dir / bench
    cells = []
    for name in CELL_MODELS:
        path = STDCELL / name
        if not path.exists():
            print(f"FAIL missing cell model {path}")
            return None
        cells += ["-v", str(path)]
    command = [
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", bench, "--Mdir", str(obj_dir), "-o", bench,
        *rtl_files(override), str(ROOT / "tests/unit" / f"{bench}.sv"), *cells,
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        print(f"FAIL build of {bench}")
        return None
    return obj_dir / bench


def run(binary, test, seed):
    start = time.monotonic()
    try:
        result = subprocess.run(
            [str(binary), f"+test={test}", f"+seed={seed}"],
            capture_output=True, text=True, timeout=TIMEOUT_S,
        )
    except subprocess.TimeoutExpired:
        print(f"FAIL {test}: timed out after {TIMEOUT_S} s")
        return False
    elapsed = time.monotonic() - start
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "MISS", "NOTE"))]
    for line in lines:
        print(line)
    passed = result.returncode == 0 and any(line.startswith(f"PASS {test}") for line in lines)
    if not passed and not any(line.startswith("FAIL") for line in lines):
        print(result.stdout[-2000:])
        print(result.stderr[-2000:])
        print(f"FAIL {test}: exit code {result.returncode}, no PASS line")
    print(f"  {test}: {elapsed:.1f} s")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/clocking/unit"))
    parser.add_argument("--override", help="folder of RTL files that replace those of rtl/")
    parser.add_argument("--only", action="append", help="run only this test (repeatable)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    override = pathlib.Path(args.override) if args.override else None

    failed = []
    for bench, tests in BENCHES.items():
        selected = [t for t in tests if not args.only or t in args.only]
        if not selected:
            continue
        binary = build(bench, build_dir, override)
        if binary is None:
            failed += selected
            continue
        for test in selected:
            if not run(binary, test, args.seed):
                failed.append(test)

    if args.only:
        unknown = [t for t in args.only if not any(t in tests for tests in BENCHES.values())]
        failed += unknown
        for test in unknown:
            print(f"FAIL unknown test {test}")

    if failed:
        print(f"FAILED: {' '.join(failed)}")
        return 1
    print("ALL PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
