include = ["signoff/vpu-12.limits.toml", "signoff/vpu_shared.toml"]

# release 1.2: release 1.1's patched copy of the sources, laid out anew with
# spare cells in build/vpu12
design = "build/eco1/src/design.json"

[vars]
build = "build/vpu12"

[files]
synth = "$build/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes: release 1.0's, each SDC holding scan_en and test_mode by case analysis
[[mode]]
name = "func"
sdc = ["constraints/vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu_capture.sdc"]

# static drop, with release 1.0's SRAM basis: the 256x128 banks get the
# difference between their Liberty power and the specification's figure
[power]
macro_mw.fakeram_256x128 = 1.22
