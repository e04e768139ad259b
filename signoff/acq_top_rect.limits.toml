# Acquisition engine top level, rectangular derivative: the specification's limits.
# The same function, clocks, port budgets and cluster as acq_top; the tracking
# engine sits beside the right edge, so the outline has no notch.
kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the planned 22,000 cells of the top's own logic
cells = 44000

[limits]
# The 3% static drop per rail is shared: 1.5% in the top, 1.5% inside each cluster
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# Functional clocks
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.843
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 15.686
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name           = ["smp_clk"]
modes          = ["func"]
period_ns      = 61.094
uncertainty_ns = [0.05, 0.235]

# Tester clocks, scan shift and capture at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.235]

# AXI4-Lite, on the divided clock
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

# Sample input, counted from the RF front end's clock at the pin
[[timing.port]]
name     = ["smp_data", "smp_valid"]
modes    = ["func"]
input_ns = [0.0, 27.0]
against  = "pin"

# Tracking engine hand-off and epoch
[[timing.port]]
name      = ["trk_*"]
modes     = ["func"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 2.75]

# Sustained workload: core cycles per channel-millisecond of a 256-hypothesis
# window at TAPS 16 (four code passes of 1,022 cycles)
[[goal]]
figure = "bench_channel_ms_cycles"
max    = 4088

# Outline: a rectangle within the specification's 7 mm2, so its bounding box
# is its area
[[goal]]
figure = "die_area_um2"
max    = 7000000
