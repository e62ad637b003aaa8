# Timing repair behind the clock tree

# The port budgets count from the mean arrival at the registers, which exists only once the
# tree is built, so we read the SDC again before repairing.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built
set reports $::env(REPORTS_DIR)
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
source $::env(PUW_ROOT)/flow/top/port_registers.tcl
report_port_registers "clock tree" WC

foreach corner {WC BC} {
  utl::report [format "Clock tree timing before repair at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay min -corner BC -group_path_count 20 -format end > $reports/cts_hold_ends.rpt
report_checks -path_delay min -corner BC -group_path_count 3 -digits 1 > $reports/cts_hold.rpt

source $::env(TOP_SCAN_ROUTING)
repair_timing_helper -max_buffer_percent 60

foreach corner {WC BC} {
  utl::report [format "Clock tree timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
# Scan shift hold
# The functional mode holds scan_en low, which leaves the flops' scan inputs untimed. We read
# the shift mode's constraints over it, repair hold there as well, and return to the
# functional mode. The repair holds scan_en at 1, as the shift constraints did when the
# layouts of 1.0 to 1.4 were made, so that they build again as released. Sign-off's shift
# mode times scan_en from release 1.6, whose ECO mends the one path that this repair left.
read_sdc $::env(TOP_SHIFT_SDC)
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
repair_timing_helper -hold
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
utl::report [format "Clock tree timing after the shift repair at BC: hold WNS %.1f ps" [worst_slack -min -corner BC]]

# Scan input hold at the near tiles
# The extracted routes read the tiles' scan inputs from the west edge to the nearest tiles
# 40 to 50 ps faster at FF than this estimate does (top-route-4: -39 ps routed against
# +10 ps here). So for one more hold repair the tiles' scan inputs are taken to arrive 50 ps
# early, and the SDC is then read again.
set tile_scan_inputs {}
for {set chain 0} {$chain < 48} {incr chain} { lappend tile_scan_inputs [get_ports "scan_in\[$chain\]"] }
set_input_delay {*}[at_mean_arrival clk] -min -50 $tile_scan_inputs
repair_timing_helper -hold
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
utl::report [format "Clock tree timing after the scan input repair at BC: hold WNS %.1f ps" [worst_slack -min -corner BC]]

report_checks -path_delay max -corner WC -group_path_count 20 -format end > $reports/cts_setup_ends.rpt
report_checks -path_delay max -corner WC -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt

detailed_placement
check_placement
