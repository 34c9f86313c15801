include = "signoff/vpu_900_common.toml"
name = "vpu-900-shift"

# static drop of the shift workload: chains shifting random data on the
# staggered shift clocks, with clk at 1.25 ns as the shift mode times it
[power]
mode = "shift"
workload = "test=shift +period_ns=1.25"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
# the speed grade's SRAM basis in this workload too, taken at its most
# severe: every SRAM as if accessed every 1.111 ns cycle. In the shift window
# the SRAMs run on 200 MHz shift clocks and their Liberty gives each 0.666 mW
# (sign-off's power report), so each gets the difference to its figure
macro_mw.fakeram_256x128 = 3.28
macro_mw.fakeram_256x64 = 1.59
macro_mw.fakeram7_256x32 = 0.69
