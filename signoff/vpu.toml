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
