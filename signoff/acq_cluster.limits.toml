# Search cluster (hardened partition, placed four times): the specification's limits
kind = "block"
kit  = "ihp-sg13g2"

# Ceiling: twice the planned 27,000 cells of one cluster
cells = 54000

[limits]
# The 3% static drop per rail is shared: 1.5% inside the cluster, 1.5% in the top
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.843
uncertainty_ns = [0.05, 0.235]

# Tester clock, scan shift and capture at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.235]

# Outline at RTL freeze: the cluster frame that 62% starting utilization gives
[[goal]]
figure = "die_area_um2"
max    = 1328000
