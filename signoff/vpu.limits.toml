# Jihlava-VPU, one unit, implemented flat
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

# outline at 54% utilization of the L-shaped core: the frozen netlist's cells,
# taps and SRAMs, about 17,100 um2 after routing, fill 54% +- 0.5 of a core of
# about 31,700 um2, which with the 1.5:1 box, the notch and the die margin is
# a die bounding box of about 38,300 um2
[[goal]]
figure = "die_area_um2"
min = 37950
max = 38650
