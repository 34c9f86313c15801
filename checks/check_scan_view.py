#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

CHAINS = 16
CHAIN = re.compile(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) (shift_clk[0-3]) (\d+)")
SHIFT_LEVELS = {"scan_en": "1", "test_mode": "1"}
MUX = re.compile(r"u_quarter_mux_(\d)\.u_mux$|u_ring_mux\.u_mux$")
SHIFT_BUFFER = re.compile(r"u_shift_buf_(\d)$")

# hold repair strings buffers on a scan path between two trees; r13 had nine
# between the ring node and the tile ingress
MAX_BUFFERS = 64


class ViewError(Exception):
    pass


def read_view(path):
    settings = {}
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "setting" and len(words) == 3:
            settings[words[1]] = words[2]
        elif words[0] == "shift_clock" and len(words) == 5:
            continue
        elif words[0] == "chain":
            match = CHAIN.fullmatch(line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: unparsed chain line")
            index = int(match.group(1))
            chains[index] = {"in": match.group(2), "out": match.group(3), "clock": match.group(4),
                             "length": int(match.group(5)), "flops": []}
        elif len(words) == 4 and words[0].isdigit() and words[1].isdigit() and words[3] in ("0", "1"):
            index = int(words[0])
            if index not in chains or int(words[1]) != len(chains[index]["flops"]):
                raise ViewError(f"{path}:{number}: flop out of order")
            chains[index]["flops"].append((words[2], int(words[3])))
        else:
            raise ViewError(f"{path}:{number}: unparsed line")
    return settings, chains


class Tracer:
    def __init__(self, design):
        self.design = design

    def kind(self, instance):
        """buffer, inverter or None, from the cell's one output function"""
        cell = self.design.cell(instance)
        if cell is None:
            return None
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        outputs = cell.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None

    def scan_sinks(self, net, inverted=0, depth=0, ports=False):
        """(instance, pin, inversion) of every scan sink, or port, behind buffers and inverters"""
        found = []
        if depth > MAX_BUFFERS:
            return found
        for name, pin in self.design.sinks.get(net, []):
            instance = self.design.instances[name]
            kind = self.kind(instance)
            if kind:
                output = self.design.cell(instance).outputs()[0]
                following = instance.pins.get(output)
                if following:
                    found += self.scan_sinks(following, inverted ^ (kind == "inverter"), depth + 1, ports)
            elif not ports and (pin == "SI" or name.startswith("scan_out_gate_")):
                found.append((name, pin, inverted))
        if ports and net in self.design.outputs:
            found.append((net, "port", inverted))
        return found

    def clock_source(self, net, depth=0):
        """shift clock behind a flop's clock pin while scan_en is high"""
        if depth > 40:
            raise ViewError(f"clock of {net} not traced")
        driver = self.design.driver.get(net)
        if driver is None:
            return net if net in self.design.inputs else None
        name, pin = driver
        instance = self.design.instances[name]
        shift = SHIFT_BUFFER.search(name)
        if shift:
            return f"shift_clk{shift.group(1)}"
        if MUX.search(name):
            return self.clock_source(instance.pins["B1"], depth + 1)
        for follow in ("A", "CLK"):
            if follow in instance.pins and self.design.pin_direction(instance, follow) == "input":
                return self.clock_source(instance.pins[follow], depth + 1)
        raise ViewError(f"clock of {net} comes from {name} ({instance.master})")


def trace(design, tracer, scan_in):
    """flops from a scan_in port to the scan_out port that it reaches, with their inversion"""
    flops = []
    net = scan_in
    inverted = 0
    while True:
        sinks = tracer.scan_sinks(net)
        if len(sinks) != 1:
            raise ViewError(f"after {flops[-1][0] if flops else scan_in} the chain reaches "
                            f"{len(sinks)} scan inputs: {[sink[0] for sink in sinks[:4]]}")
        name, pin, parity = sinks[0]
        inverted ^= parity
        if name.startswith("scan_out_gate_"):
            gate = design.instances[name]
            ports = tracer.scan_sinks(gate.pins["Y"], ports=True)
            if len(ports) != 1:
                raise ViewError(f"{name} reaches {len(ports)} ports")
            return flops, ports[0][0]
        instance = design.instances[name]
        flops.append((name, inverted))
        if len(flops) > 10000:
            raise ViewError(f"chain from {scan_in} does not end")
        # the flop's QN carries the complement of what it holds
        net = instance.pins.get("QN")
        if net is None:
            raise ViewError(f"{name} drives nothing from QN")
        inverted ^= 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        settings, chains = read_view(args.view)
        design = netlist.load(args.netlist)
    except (OSError, ViewError, netlist.CheckError) as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    for port, level in SHIFT_LEVELS.items():
        if settings.get(port) != level:
            faults.append(f"setting {port} is {settings.get(port)}, shift needs {level}")
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    tracer = Tracer(design)
    traced_flops = 0
    for index in sorted(chains):
        chain = chains[index]
        if chain["length"] != len(chain["flops"]):
            faults.append(f"chain {index}: length {chain['length']} with {len(chain['flops'])} flops listed")
        try:
            flops, scan_out = trace(design, tracer, chain["in"])
            clocks = {tracer.clock_source(design.instances[name].pins["CLK"]) for name, _ in flops}
        except ViewError as error:
            faults.append(f"chain {index}: {error}")
            continue
        traced_flops += len(flops)
        if scan_out != chain["out"]:
            faults.append(f"chain {index}: {chain['in']} reaches {scan_out}, the view names {chain['out']}")
        if clocks != {chain["clock"]}:
            faults.append(f"chain {index}: flops on {sorted(map(str, clocks))}, the view names {chain['clock']}")
        for position, (listed, traced) in enumerate(zip(chain["flops"], flops)):
            if listed != traced:
                faults.append(f"chain {index} position {position}: the view has {listed[0]} inverted {listed[1]}, "
                              f"the netlist {traced[0]} inverted {traced[1]}")
                break
        if len(flops) != len(chain["flops"]):
            faults.append(f"chain {index}: {len(flops)} flops in the netlist, {len(chain['flops'])} in the view")

    # spare flops stay off the chains until an ECO stitches them
    scan_flops = sum(1 for name, instance in design.instances.items()
                     if instance.master.startswith("SDFH") and not name.startswith("spare_"))
    if traced_flops != scan_flops:
        faults.append(f"{traced_flops} flops on the traced chains, {scan_flops} scan flops in the netlist")
    print(f"  {len(chains)} chains, {traced_flops} flops traced from scan_in to scan_out, {scan_flops} scan flops")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL scan view: {len(faults)} differences between {args.view} and {args.netlist}")
        return 1
    print("PASS scan view: every chain of the definition is the netlist's, in order, inversion and shift clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
