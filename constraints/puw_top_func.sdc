# puw_top, functional mode

# Compute clock, 1.122 GHz
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock, 100 MHz, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

source constraints/puw_environment.sdc
set_load 10 [get_ports out_*]

# Port budgets
set candidate_delay_max 360
set output_delay_max 445
set ring_delay_max 4000
set scan_compute_max [expr {0.40 * 891}]
set scan_ring_max [expr {0.40 * 10000}]
source constraints/puw_top_ports.sdc

source constraints/puw_top_crossings.sdc

# Scan enable
# scan_en is low throughout functional mode, and the shift mode times every path that it
# starts, so we hold it here rather than time a functional path from it.
set_case_analysis 0 [get_ports scan_en]
