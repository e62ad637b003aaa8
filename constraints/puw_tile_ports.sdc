# Tile port budgets on clk, shared by the functional and shift modes

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane and calibration inputs
set_input_delay {*}$outside -max $input_delay_max [get_ports {in_* cal_req_*}]
set_input_delay {*}$outside -min 0 [get_ports {in_* cal_req_*}]

# Root clock gate enable
# The terms of the root gate's enable come from top registers at the clock pin, like the
# other inputs, but end at a gate that sits ahead of the tile's clock tree, so the tree takes
# the insertion delay off their path. Before the tree exists we charge that delay as extra
# input delay, which leaves them the period less the insertion in both cases.
set_input_delay {*}$outside -max $enable_delay_max [get_ports {wake_lane wake_cal rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {wake_lane wake_cal rst_n}]

# Scan inputs
set_input_delay {*}$outside -max $scan_input_max [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -min $scan_input_min [get_ports {scan_in[*]}]

# Results and calibration answers
set_output_delay {*}$outside -max $output_delay_max [get_ports {out_* cal_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {out_* cal_rsp_*}]

# Scan outputs
set_output_delay {*}$outside -max $scan_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
