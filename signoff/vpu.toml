include = "signoff/vpu.limits.toml"
design = "design.json"

# own models of the three macros: a write replaces the word, and read data
# is unknown on a cycle without a read
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[files]
synth = "build/vpu/synth/synth.v"

# modes: each SDC holds scan_en and test_mode by case analysis
[[mode]]
name = "func"
sdc = ["constraints/vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu_capture.sdc"]

# scan chains are stitched after placement into ports that the RTL declares
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first placement; the RTL ties scan_out low and leaves scan_in unread"

# ring_clk still clocks the ring's reset synchronizer in shift, which test_mode bypasses
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# in shift, test_mode holds every ready and valid output low, so the
# functional ports keep their functional budgets
[[timing.port]]
name = "op_*"
modes = ["shift"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name = "tile_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# outside shift the scan ports carry no chain data. They are timed on clk with
# 40% of the period outside, the share that the scan budget takes of a shift clock
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_phase"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]
