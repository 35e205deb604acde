# Decompression cluster: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "dose_in*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "pix_*"
modes = ["func"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_pixels_per_cycle"
min = 31.9

# Outline frozen at RTL freeze: 2517.12 x 2105.46 um, slices 2x2 with the top region and 40 um channels
[[goal]]
figure = "die_area_um2"
max = 5299700
