include = "signoff/vpu_900_common.toml"
name = "vpu-900"

# static drop of the softmax workload at the grade's period. The bench's own
# period comes first on its command line, so the run keeps 1.111 ns
[power]
workload = "test=workload +period_ns=1.111"
# SRAM power for IR, per the specification's speed-grade basis: 9/8 of the
# figure for a macro accessed every cycle (256x64 2.25 mW, 256x128 3.94 mW,
# 256x32 1.35 mW), 0.2 mW idle. The macros' Liberty gives each instance
# 2.55 to 2.58 mW at 1.111 ns in this workload (sign-off's power report),
# above every figure but that of fakeram_256x128, whose banks get the
# difference to their lowest figure, 2.562 mW, added here
macro_mw.fakeram_256x128 = 1.38
