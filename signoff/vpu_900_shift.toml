include = "signoff/vpu_900_common.toml"
name = "vpu-900-shift"

# static drop of the shift workload: chains shifting random data on the
# staggered shift clocks, with clk at 1.25 ns as the shift mode times it
[power]
mode = "shift"
workload = "test=shift +period_ns=1.25"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
# the speed grade's SRAM basis in this workload too: the macros' Liberty
# gives each instance 2.28 mW with clk at 1.25 ns, so fakeram_256x128 gets
# the difference to 3.94 mW added
macro_mw.fakeram_256x128 = 1.66
