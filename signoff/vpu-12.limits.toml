# Jihlava-VPU, one unit, implemented flat: release 1.2, the base-layer respin of release 1.1's
# RTL with spare cells, at 800 MHz in release 1.0's outline
kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between clk and ring_clk, and the asynchronous resets
max_delay_ns = 1.25

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

# operation port, from the command processor
[[timing.port]]
name = "op_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.69]

# tile port, from the adjacent DMA engine
[[timing.port]]
name = "tile_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# result port, to the operand buffer
[[timing.port]]
name = "res_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# configuration ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 4.0]

# scan data, on each chain's shift clock
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# phase of the shift clocks, on shift_clk0
[[timing.port]]
name = "scan_phase"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained softmax: three passes of 512 / lanes cycles, plus at most 64 cycles of fill a row
[[goal]]
figure = "softmax_fill_cycles"
value = "bench_softmax_row_cycles - 1536 / bench_lanes"
max = 64

# outline: release 1.0's slot in the NPU floorplan, which the respin keeps;
# release 1.0 measured a die of 237.870 x 160.110 um and a core box of 36,384.8 um2
[[goal]]
figure = "die_width_um"
min = 237.865
max = 237.875

[[goal]]
figure = "die_height_um"
min = 160.105
max = 160.115

[[goal]]
figure = "core_area_um2"
min = 36384.3
max = 36385.3
