include = ["signoff/vpu-900.limits.toml", "signoff/vpu_shared.toml"]

# release 2.0, the 900 MHz speed grade of release 1.0's RTL: the same design
# description, laid out in build/vpu900
design = "design.json"

[vars]
build = "build/vpu900"

[files]
synth = "$build/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# modes: the grade's SDCs set the core period and the crossing bound, then
# read release 1.0's mode files
[[mode]]
name = "func"
sdc = ["constraints/vpu900/vpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpu900/vpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vpu900/vpu_capture.sdc"]
