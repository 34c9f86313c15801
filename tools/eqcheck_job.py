"""Prints the equivalence checker's job file for the placed netlist against the RTL reference."""
import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--hold", required=True)
parser.add_argument("--ignore", default="")
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--findings", required=True)
args = parser.parse_args()


def listed(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


constants = ", ".join(f"{name}: {value}" for name, value in
                      (pair.split("=") for pair in args.hold.split()))
kinds = {line.split()[0] for line in open(args.findings) if line.strip() and not line.startswith("#")}
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {listed(args.libs.split())}",
    "mode: replace",
    "golden_x: dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "golden_x: free",
    "coarse_cells: true",
    f"clock: {listed(args.clocks.split())}",
    f"constants: {{{constants}}}",
    "control_rule: off",
    "hints: ['in/stages']",
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: report.json",
]
if args.ignore:
    lines.append(f"ignored_cells: {listed(args.ignore.split())}")
print("\n".join(lines))
