kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[[timing.clock]]
name = "clk_cache"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_slot"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M5"
top_supply_layer = "M6"
