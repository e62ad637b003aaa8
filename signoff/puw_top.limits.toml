# Ergene-PUW top level: the specification's limits

kind = "block"
kit = "asap7"

# Planned size of the top's own logic is about 12,000 cells. The bar is twice
# that, because synthesis settings alone move the count by half.
cells = 24000

# The 3% static drop is shared between the levels: 2% at the top.
[limits]
ir_drop_pct = 2.0

# Top signals route on M1 to M7, and M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Crossings and asynchronous inputs are bounded at one compute period.
[timing]
max_delay_ns = 0.891

# Compute clock, 1.122 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

# Ring clock, 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Scan shift at 100 MHz on both clocks, with the ring clock's uncertainty
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Candidate lanes from the adjacent regionizer
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.360]

# Weighted neutrals to the finders, which sit farther away
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 10.0

# Register ring, 4 ns each way
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode get the ring's 40% share of their clock.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in shift mode gets the ring's 4 ns at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One region a tile every 12 cycles, from the sustained workload
[[goal]]
figure = "bench_region_interval_cycles"
max = 12

# At most 38 cycles from a region's last input candidate to its last weighted neutral, in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 38

# Outline fixed at RTL freeze: the 2:1 rectangle of 508.140 x 254.070 um
[[goal]]
figure = "die_area_um2"
max = 129104
