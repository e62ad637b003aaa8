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
# period too, which covers the shift paths among them.
set candidate_delay_max 4000
set output_delay_max 4000
set ring_delay_max 4000
set scan_compute_max 4000
set scan_ring_max 4000
source constraints/puw_top_ports.sdc

source constraints/puw_top_crossings.sdc

# Scan enable
# scan_en stays high while the chains shift, so the scan inputs of every flop are the paths
# timed here.
set_case_analysis 1 [get_ports scan_en]
