# Ergene-PUW region tile: the specification's limits

kind = "block"
kit = "asap7"

# Planned size of one tile is about 28,000 cells. The bar is twice that,
# because synthesis settings alone move the count by half.
cells = 56000

# The 3% static drop is shared between the levels: 1% inside the tile.
[limits]
ir_drop_pct = 1.0

# Tile signals route on M1 to M5.
[routing]
top_layer = "M5"

# Compute clock, 1.122 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz takes the uncertainty of the 100 MHz ring clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline fixed at RTL freeze: 38.070 x 230.310 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 8768
