#!/usr/bin/env python3

import argparse
import json
import os
import pathlib
import random
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))

from model import vpu_model as vm  # noqa: E402

STDCELL = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_MODELS = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]
BENCH = "tb_shift_mode"
BUILD_TIMEOUT_S = 600
RUN_TIMEOUT_S = 300
ERROR_LINE = re.compile(r"%Error|Assertion failed|\$fatal")

# dequantizer scales in BF16: 1/16 and 1/32
BUSY_SCALE = 0x3D80
CHECK_SCALE = 0x3D00


def rtl_files(override):
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = ROOT / name
        if override is not None and (override / path.name).exists():
            path = override / path.name
        files.append(str(path))
    files += sorted(str(path) for path in (ROOT / "sim").glob("*.sv"))
    return files


def row_beats(rng, words):
    return [rng.getrandbits(128) for _ in range(words)]


def param_beat(rng, scales):
    beat = 0
    for j, scale in enumerate(scales):
        beat |= (scale | (rng.randrange(-8, 8) & 0xFF) << 16) << (32 * j)
    return beat


def stimulus(seed):
    rng = random.Random(seed)

    # 512 int8 elements, one group, into O0
    busy_ops = [
        vm.encode(vm.OP_LOAD, target=0, base=0, count=31),
        vm.encode(vm.OP_LOAD, target=2, base=0, count=0),
        vm.encode(vm.OP_SOFTMAX, len=31, fmt=0, src=0, src_base=0, qfmt=0, group=9, param_base=0,
                  dst=2, dst_base=0),
    ]
    busy_beats = row_beats(rng, 32) + [param_beat(rng, [BUSY_SCALE] * 4)]

    # after the resets: 32 int8 elements in groups of 16, FP16, into O1, drained
    check_ops = [
        vm.encode(vm.OP_LOAD, target=0, base=4, count=1),
        vm.encode(vm.OP_LOAD, target=2, base=8, count=0),
        vm.encode(vm.OP_SOFTMAX, len=1, fmt=1, src=0, src_base=4, qfmt=0, group=4, param_base=8,
                  dst=3, dst_base=16, slot=1),
        vm.encode(vm.OP_DRAIN, dst=3, dst_base=16, count=3),
    ]
    check_beats = row_beats(rng, 2) + [param_beat(rng, [CHECK_SCALE] * 4)]

    model = vm.Vpu()
    model.run(busy_ops, busy_beats)
    if model.error:
        raise ValueError(f"busy row dropped with code {model.error_code}")
    model = vm.Vpu()
    results = model.run(check_ops, check_beats)
    if model.error or len(results) != 4:
        raise ValueError(f"check row dropped with code {model.error_code}")
    return busy_ops, busy_beats, check_ops, check_beats, results


def write_hex(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def build(build_dir, override, threads):
    cells = []
    for name in CELL_MODELS:
        path = STDCELL / name
        if not path.exists():
            print(f"FAIL shift_mode: missing cell model {path}")
            return None
        cells += ["-v", str(path)]
    obj_dir = build_dir / "obj"
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "--top-module", BENCH, "--Mdir", str(obj_dir), "-o", BENCH,
        *rtl_files(override), str(HERE / f"{BENCH}.sv"), *cells,
    ]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL shift_mode: build timed out after {BUILD_TIMEOUT_S} s")
        return None
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-4000:])
        print("FAIL shift_mode: build failed")
        return None
    return obj_dir / BENCH


def run(binary, data_dir, counts, seed, log_path):
    plusargs = [f"+data={data_dir}", f"+seed={seed}"] + [f"+{name}={value}" for name, value in counts.items()]
    try:
        result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        print(f"FAIL shift_mode: run timed out after {RUN_TIMEOUT_S} s")
        return False
    output = result.stdout + result.stderr
    log_path.write_text(output)

    lines = output.splitlines()
    errors = [line for line in lines if ERROR_LINE.search(line)]
    for line in lines:
        if line.startswith(("MISS", "PASS", "FAIL")):
            print(line)
    for line in errors:
        print(line)
    passed = [line for line in lines if line.startswith("PASS shift_mode")]

    # an $error from the RTL stops the run without a PASS line; any error line fails it as well
    if result.returncode != 0 or errors or len(passed) != 1:
        if not any(line.startswith("FAIL") for line in lines):
            if not errors:
                print(output[-2000:])
            print(f"FAIL shift_mode: exit code {result.returncode}, {len(errors)} error lines, "
                  f"{len(passed)} PASS lines")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description="scan shift in mid-operation, then resets and a checked operation")
    parser.add_argument("--build", default=str(ROOT / "build/shift_mode"))
    parser.add_argument("--override", help="folder of RTL files that replace those of rtl/")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.monotonic()
    build_dir = pathlib.Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    override = pathlib.Path(args.override).resolve() if args.override else None
    if override is not None and not override.is_dir():
        print(f"FAIL shift_mode: no override folder {override}")
        return 1

    busy_ops, busy_beats, check_ops, check_beats, results = stimulus(args.seed)
    data_dir = build_dir / "data"
    data_dir.mkdir(exist_ok=True)
    write_hex(data_dir / "ops.hex", busy_ops + check_ops, 16)
    write_hex(data_dir / "beats.hex", busy_beats + check_beats, 32)
    write_hex(data_dir / "results.hex", results, 32)
    counts = {
        "busy_ops": len(busy_ops),
        "busy_beats": len(busy_beats),
        "check_ops": len(check_ops),
        "check_beats": len(check_beats),
        "check_results": len(results),
    }

    binary = build(build_dir, override, args.threads)
    built = time.monotonic()
    passed = binary is not None and run(binary, data_dir, counts, args.seed, build_dir / "run.log")
    done = time.monotonic()
    print(f"  shift_mode: build {built - start:.1f} s, run {done - built:.1f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
