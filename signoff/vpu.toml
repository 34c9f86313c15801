include = "signoff/vpu_common.toml"
design = "design.json"

# the layout's folder; a trial layout elsewhere is judged with -D build=FOLDER
[vars]
build = "build/vpu"

[files]
synth = "$build/synth/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
