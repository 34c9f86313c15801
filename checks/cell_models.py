#!/usr/bin/env python3
"""Simulation models of every cell flavour of a netlist, from the kit's RVT models."""

import argparse
import os
import pathlib
import re
import sys

STDCELL = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
COMBINATIONAL = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
VT_SUFFIXES = ("R", "L", "SL")

# The kit's flop and clock-gate models are tables that Verilator updates at
# once, so a flop on a gated clock and one on its ungated clock race in a
# shift register. These models of the same cells update at the end of the
# time step.
TWO_STATE_MODELS = {
    "SDFH": "module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
            "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n",
    "DFFHQN": "module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
              "  always @(posedge CLK) QN <= ~D;\nendmodule\n",
    "DFFASRHQN": "module {name} (QN, D, RESETN, SETN, CLK);\n  output reg QN;\n  input D, RESETN, SETN, CLK;\n"
                 "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                 "    if (!SETN) QN <= 1'b0;\n    else if (!RESETN) QN <= 1'b1;\n    else QN <= ~D;\nendmodule\n",
    "ICG": "module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
           "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n",
}


class ModelError(Exception):
    pass


def renamed_copies(text):
    # the kit models only the RVT cells; the LVT and SLVT cells are the same logic under other names
    blocks = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)
    copies = []
    for suffix in VT_SUFFIXES[1:]:
        for block in blocks:
            copies.append(re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", block, flags=re.M))
    return "\n`timescale 1ns/10ps\n`celldefine\n" + "\n\n".join(copies) + "\n`endcelldefine\n"


def write_models(folder, sequential="kit"):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in COMBINATIONAL + ([SEQUENTIAL] if sequential == "kit" else []):
        source = STDCELL / name
        if not source.exists():
            raise ModelError(f"cell model {source} not found")
        text = source.read_text()
        target = folder / name
        target.write_text(text + renamed_copies(text))
        paths.append(target)
    if sequential == "kit":
        return paths

    source = STDCELL / SEQUENTIAL
    if not source.exists():
        raise ModelError(f"cell model {source} not found")
    models = ["`timescale 1ns/10ps\n"]
    for base in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", source.read_text(), re.M):
        kind = next((k for k in TWO_STATE_MODELS if re.fullmatch(rf"{k}x\w+", base)), None)
        if kind is None:
            continue
        for suffix in VT_SUFFIXES:
            models.append(TWO_STATE_MODELS[kind].format(name=f"{base}_ASAP7_75t_{suffix}"))
    target = folder / "sequential.v"
    target.write_text("\n".join(models))
    paths.append(target)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--sequential", choices=["kit", "two-state"], default="kit")
    args = parser.parse_args()
    try:
        for path in write_models(args.folder, args.sequential):
            print(path)
    except ModelError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
