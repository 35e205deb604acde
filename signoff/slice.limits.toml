# Decoder slice: the specification's limits for the hardened partition
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Outline frozen at RTL freeze: 948.48 x 1001.70 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 950100
