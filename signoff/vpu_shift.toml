include = ["signoff/vpu.toml"]
name = "vpu-shift"

# static drop of the shift workload: chains shifting random data on the
# staggered shift clocks, timed and clocked as the shift mode
[power]
mode = "shift"
workload = "test=shift"
# the shift window alone, which the run marks with two figures
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
