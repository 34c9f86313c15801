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
