# Muscovite-RTU ray tile: the specification's limits for the hardened tile (eight instances)
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
