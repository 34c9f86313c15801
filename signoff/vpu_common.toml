include = ["signoff/vpu.limits.toml", "signoff/vpu_shared.toml"]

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

# static drop. Mode and workload are the defaults, func and the run test=workload,
# so that the shift configuration can include this file and set its own.
# The feed points are in the shared file
[power]
# SRAM power for IR, per the specification: 2.0, 3.5 and 1.2 mW for a macro
# accessed every cycle, 0.2 mW idle. The macros' Liberty gives 2.28 mW to each
# instance in the functional workload, above every figure but that of
# fakeram_256x128, which gets the difference added here, in both workloads.
# In the shift window the SRAMs run on 200 MHz shift clocks and Liberty gives
# each 0.666 mW; with the 256x128 banks' top-up that is above the 0.3 to
# 0.875 mW that the same energy an access gives at 200 MHz
macro_mw.fakeram_256x128 = 1.22
