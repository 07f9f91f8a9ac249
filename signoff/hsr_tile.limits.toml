kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[goal]]
figure = "bench_token_latency_cycles"
max = 12

# Outline at RTL freeze: the tile at 60% utilization, 1.4 times as tall as wide
[[goal]]
figure = "die_area_um2"
max = 12400
