# puw_tile, functional mode

# Compute clock, 1.122 GHz
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/puw_environment.sdc

# Port budgets
# Every tile port faces a register of the top a few microns away, so we split the period
# 30/70: inputs arrive 30% into the period and outputs are due 30% before its end, which
# leaves the top its register's clock-to-output and a short wire on either side. The scan
# ports take the 40% share that the top gives its own scan pins. The tile's clock tree is
# expected to add about 200 ps of insertion delay.
set tree_insertion 200
set input_delay_max [expr {0.30 * 891}]
set output_delay_max [expr {0.30 * 891}]
set scan_delay_max [expr {0.40 * 891}]
set enable_delay_max [expr {$input_delay_max + ([info exists ::clock_tree_built] && $::clock_tree_built ? 0 : $tree_insertion)}]
source constraints/puw_tile_ports.sdc
