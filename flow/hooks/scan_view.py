#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
CHAINS_PER_CLOCK = 4
CHAIN = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] shift_clk([0-3]) (\d+)")

# levels in shift, from the test protocol of the clocking document
SETTINGS = [
    ("scan_en", "1", "raised while clk and ring_clk are stopped low"),
    ("test_mode", "1", "raised while clk and ring_clk are stopped low"),
    ("clk", "clock", "1.25 ns, the shift clocks are made from it"),
    ("ring_clk", "0", "may stay stopped low, the ring node shifts on its quarter's shift clock"),
    ("rst_n", "x", "held inactive inside while test_mode is high"),
    ("ring_rst_n", "x", "held inactive inside while test_mode is high"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stitched", help="chain record of the stitch step")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = []
    for number, line in enumerate(open(args.stitched), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN.fullmatch(line)
        if match:
            chains.append((line, []))
            continue
        words = line.split()
        if len(words) != 4 or not chains:
            sys.exit(f"scan view: {args.stitched}:{number}: unparsed line")
        name = words[2].replace("\\[", "[").replace("\\]", "]")
        chains[-1][1].append(f"{words[0]} {words[1]} {name} {words[3]}")
    if len(chains) != CHAINS:
        sys.exit(f"scan view: {args.stitched} holds {len(chains)} chains, not {CHAINS}")

    text = [
        "# scan chains of vpu",
        "# setting PORT LEVEL: the level of a port while the chains shift (x: any level)",
        "# shift_clock NAME SOURCE DIVIDER EDGE: EDGE is the rising edge of SOURCE, counted",
        "#   from the first after scan_en rises, on which NAME first rises",
        "# chain INDEX SCAN_IN SCAN_OUT SHIFT_CLOCK LENGTH, then one line a flop:",
        "#   INDEX POSITION INSTANCE INVERTED, position 0 next to scan_in",
        "# INVERTED 1: the flop holds the complement of the bit that entered at scan_in.",
        "# scan_out is the complement of the last flop while scan_en is high, and low otherwise.",
    ]
    for port, level, reason in SETTINGS:
        text += [f"# {port}: {reason}", f"setting {port} {level}"]
    for index in range(CHAINS // CHAINS_PER_CLOCK):
        text.append(f"shift_clock shift_clk{index} clk 4 {4 + index}")
    for line, flops in chains:
        text.append(line)
        text += flops
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"scan view: {len(chains)} chains, {sum(len(flops) for _, flops in chains)} flops")


if __name__ == "__main__":
    main()
