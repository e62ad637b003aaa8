# Top port budgets, shared by the functional and shift modes

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Candidate lanes
set_input_delay {*}$compute -max $candidate_delay_max [get_ports cand_*]
set_input_delay {*}$compute -min 0 [get_ports cand_*]

# Weighted neutrals
set_output_delay {*}$compute -max $output_delay_max [get_ports out_*]
set_output_delay {*}$compute -min 0 [get_ports out_*]

# Register ring
set_input_delay {*}$ring -max $ring_delay_max [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max $ring_delay_max [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# Scan
# Chains 0 to 50 run on clk and chain 51 on ring_clk. scan_en's budget is on clk alone; the
# shift mode holds chain 51's selects on ring_clk at 1.
set compute_in [get_ports scan_en]
set compute_out {}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend compute_in [get_ports "scan_in\[$chain\]"]
  lappend compute_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max $scan_compute_max $compute_in
set_input_delay {*}$compute -min 0 $compute_in
set_output_delay {*}$compute -max $scan_compute_max $compute_out
set_output_delay {*}$compute -min 0 $compute_out
set_input_delay {*}$ring -max $scan_ring_max [get_ports {scan_in[51]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$ring -max $scan_ring_max [get_ports {scan_out[51]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[51]}]
