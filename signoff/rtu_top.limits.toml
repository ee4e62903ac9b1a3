# Muscovite-RTU top level: the specification's limits for the macro as delivered
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["disp_*", "done_*", "tmax_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "leaf_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_ray_node_tests_per_cycle"
min = 3.6
