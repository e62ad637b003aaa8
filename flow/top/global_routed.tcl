# Timing on the global routes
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
