include = ["signoff/vpu.toml"]
name = "vpu-shift"

# static drop of the shift workload: chains shifting random data on the
# staggered shift clocks, timed and clocked as the shift mode
[power]
mode = "shift"
workload = "test=shift"
