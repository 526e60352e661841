# Tateyama-EMU square derivative: the block at the 1.5 GHz speed grade in a
# square outline, with the core clock at 667 ps

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the estimated 85,000
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for the static IR drop: 6 mW at 1.41 GHz, scaled to 1.5 GHz
[power]
macro_mw.fakeram7_256x256 = 6.4

# Functional clocks: clk at 1.5 GHz, pclk unchanged
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Pixel stream from the adjacent scaler: external delays stay as at 1.41 GHz
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Result stream to the DMA across the die
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# APB3 and the interrupt on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# One frame within 100 us of its last pixel at 1.41 GHz, kept at the faster grade
[[goal]]
figure = "bench_frame_latency_cycles"
max = 141000

# Square outline of at most the frozen die's area, for about 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 92152

[[goal]]
figure = "die_width_um"
max = 303.56

[[goal]]
figure = "die_height_um"
max = 303.56

# Square to within one site and one row
[[goal]]
figure = "die_side_difference_um"
value = "die_width_um - die_height_um"
min = -0.27
max = 0.27
