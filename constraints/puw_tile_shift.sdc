# puw_tile, scan shift mode

# Shift clock, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source constraints/puw_environment.sdc

# Port budgets
# In shift every port gets 4 ns of the 10 ns period, as the top's pins do. Functional
# paths stay timed at this period too, and scan_en is left free, so its paths into every
# scan flop's select and every clock gate's test enable are timed here with its budget.
set input_delay_max 4000
set output_delay_max 4000
set scan_input_max 4000
# Scan inputs arrive at least 60 ps after the mean clock arrival, as in the functional mode.
set scan_input_min 60
set scan_output_max 4000
set enable_delay_max 4000
source constraints/puw_tile_ports.sdc
