include = "signoff/vpu_common.toml"

# release 1.1: the patched copy of the sources that make eco1-src writes
design = "build/eco1/src/design.json"

[vars]
build = "build/eco1"

# the synthesized netlist is that of the patched RTL, so that equivalence
# proves the ECO's netlist against it
[files]
synth = "$build/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# release 1.0's final layout is the start; the ECO only adds cells and wires
[frozen]
start = "build/vpu/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
except = ["g_lane*.u_requant.clipped*", "u_config.status_saturated*"]
reason = "the nine new flip-flops are new sinks of their quarters' clock trees"

# the ECO's own targets, from its plan
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000
