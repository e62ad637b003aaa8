# puw_top, scan shift mode

# Shift clocks, both at 100 MHz and still asynchronous to each other
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

source constraints/puw_environment.sdc
set_load 10 [get_ports out_*]

# Port budgets
# In shift every port gets 4 ns of the 10 ns period. Functional paths stay timed at this
# period too, and scan_en is left free, so its paths into the select of every scan flop on
# clk and the test enable of every clock gate are timed here with its budget. Each tile
# times its own from the budget of its scan_en pin.
set candidate_delay_max 4000
set output_delay_max 4000
set ring_delay_max 4000
set scan_compute_max 4000
set scan_ring_max 4000
source constraints/puw_top_ports.sdc

source constraints/puw_top_crossings.sdc

# Scan enable on ring_clk
# The 285 flops of chain 51 run on ring_clk, which is unrelated to clk. A path from scan_en
# into them starts 4 ns into its clock's period, so the crossings' bound of one compute
# period cannot hold it, and a budget on ring_clk as well leaves the clk copy without a
# bound, which sign-off refuses. Their selects stay held at 1, as the whole shift mode held
# scan_en up to release 1.5.
set_case_analysis 1 [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SE"]
