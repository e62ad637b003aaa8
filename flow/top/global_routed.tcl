# Hold repair and timing on the global routes

# The port budgets count from the mean clock arrival at the registers, which the SDC finds on
# the layout at hand; the stage's own SDC holds the reference register chosen at the clock
# tree, so the SDC is read again on the global routes.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Hold on the global routes
# The estimate at the clock tree puts long clock branches late: the calibration bus's first
# registers in the north strip came out 118 ps earlier routed than estimated there, and
# their paths into the tiles missed hold by 10 ps at FF (top-route-5). The global routes
# carry the clock tree's real wires, so hold is repaired again here, with its own margin,
# and the new cells are placed and routed globally before the guides are written again.
set hold_before [worst_slack -min -corner BC]
global_route -start_incremental

# Scan wires: repeaters in place of the buffer chains
source $::env(TOP_SCAN_ROUTING)
source $::env(PUW_ROOT)/flow/top/scan_repeaters.tcl
source $::env(TOP_SCAN_ROUTING)
estimate_parasitics -global_routing

# Scan port setup on the global routes
# The tiles' scan inputs and outputs are repaired here against a budget short by the
# margin, and the SDC is then read again for the hold repair.
set tile_scan_inputs {}
set tile_scan_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
  lappend tile_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend tile_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set scan_delay [expr {0.40 * [get_property [get_clocks clk] period] + $::env(TOP_GRT_SCAN_MARGIN)}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_delay $tile_scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max $scan_delay $tile_scan_outputs
set scan_before [worst_slack -max -corner WC]
repair_timing -setup -skip_pin_swap
utl::report [format "Global route scan port repair at WC: setup WNS %.1f ps before, %.1f ps after, port delay %.1f ps" \
  $scan_before [worst_slack -max -corner WC] $scan_delay]
source $::env(TOP_SCAN_ROUTING)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The routed ECO leaves the scan nets without new buffers, so their hold is repaired here
# with the tiles' scan inputs taken to arrive early by a margin, as at the clock tree.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(TOP_GRT_SCAN_HOLD_MARGIN)}] $tile_scan_inputs
# A release's own script may hold some nets out of the repair.
set grt_hold_scope [expr {[info exists ::env(TOP_GRT_HOLD_SCOPE_TCL)] ? $::env(TOP_GRT_HOLD_SCOPE_TCL) : ""}]
if {$grt_hold_scope ne ""} {
  source $::env(TOP_GRT_HOLD_SCOPE_TCL)
}
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN)
if {$grt_hold_scope ne ""} {
  unset_dont_touch $grt_hold_held_nets
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
utl::report [format "Global route hold repair at BC: hold WNS %.1f ps before, %.1f ps after" \
  $hold_before [worst_slack -min -corner BC]]

source $::env(PUW_ROOT)/flow/top/port_registers.tcl
report_port_registers "global route" WC
foreach corner {WC BC} {
  utl::report [format "Global route timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner WC -group_path_count 20 -format end > $reports/grt_setup_ends.rpt
report_checks -path_delay min -corner BC -group_path_count 20 -format end > $reports/grt_hold_ends.rpt
report_checks -path_delay max -corner WC -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/grt_setup.rpt
