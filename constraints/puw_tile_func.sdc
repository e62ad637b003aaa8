# puw_tile, functional mode

# Compute clock, 1.122 GHz
create_clock -name clk -period 891 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source constraints/puw_environment.sdc

# Port budgets
# Every tile port but scan faces a register of the top a few microns away, so we split the
# period 30/70: inputs arrive 30% into the period and outputs are due 30% before its end,
# which leaves the top its register's clock-to-output and a short wire on either side. The
# scan ports face the top's west edge instead, up to 460 um away, where the top keeps 40% of
# the period outside its pins and its wire to the far tiles takes another 45% (400 ps at
# about 0.9 ps a micron, top-route-2). So scan inputs arrive 85% into the period and scan
# outputs are due 85% before its end. Scan inputs also arrive at least 60 ps after the
# mean clock arrival, the least that the top's wire and buffers give at FF; the top adds
# hold delay where its wire is shorter, so that the far tiles' paths carry none. The
# tile's clock tree is expected to add about 200 ps of insertion delay.
set tree_insertion 200
set input_delay_max [expr {0.30 * 891}]
set output_delay_max [expr {0.30 * 891}]
set scan_input_max [expr {0.85 * 891}]
set scan_input_min 60
set scan_output_max [expr {0.85 * 891}]
set enable_delay_max [expr {$input_delay_max + ([info exists ::clock_tree_built] && $::clock_tree_built ? 0 : $tree_insertion)}]
source constraints/puw_tile_ports.sdc

# Scan enable
# scan_en is low throughout functional mode, and the shift mode times every path that it
# starts, so we hold it here rather than time a functional path from it.
set_case_analysis 0 [get_ports scan_en]
