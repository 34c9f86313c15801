include = ["signoff/vpu_12_common.toml"]
name = "vpu-12-shift"

# static drop of the shift workload, as for release 1.0
[power]
mode = "shift"
workload = "test=shift"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
