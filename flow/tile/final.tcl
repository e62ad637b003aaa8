# Figures of the routed tile

# Timing is read on the timing ECO's extraction of the same database, which is sign-off's,
# given to each corner. The stock report's own extraction read setup 9 ps worse than
# sign-off, and with one read for both corners hold at the fast corner a few ps off.
foreach corner {WC BC} { read_spef -corner $corner $::env(FINAL_TIMING_SPEF) }

# Output delays against a reference pin, as sign-off times them
source $::env(FINAL_OUTPUT_DELAYS)
restate_output_delays $::env(REPORTS_DIR)/final_written.sdc

set reports $::env(REPORTS_DIR)
report_clock_latency -include_internal_latency -digits 1 > $reports/final_latency.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt
report_checks -path_delay max -corner WC -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach corner {WC BC} {
  utl::report [format "Routed timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Size
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
utl::report "Routed cells: $cells, without fill and taps"
report_design_area
