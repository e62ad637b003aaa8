# Timing repair behind the clock tree

# The port budgets count from the mean arrival at the registers, which exists only once the
# tree is built, so we read the SDC again before repairing.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early strip clock
# Hold at the candidate inputs is checked against the mean arrival with both clock paths
# derated, which costs the strip a hold buffer or two on every input bit. We take each strip
# clock gate and each ungated strip register off its leaf buffer and onto that buffer's input,
# which clocks the strip about one buffer ahead of the mean and well within the 45 ps that
# the specification allows the port registers. Registers behind a strip's clock gates move
# with their gate, and the wake registers stay where the tree put them.
set block [ord::get_db_block]
set moved 0
set leaves [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_lane\[\d+\]\.u_strip\.} $name] || [string match *wake_q* $name]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
  set upper [[$driver findITerm A] getNet]
  set upper_driver ""
  foreach iterm [$upper getITerms] {
    if {[$iterm isOutputSignal]} { set upper_driver [[$iterm getInst] getMaster] }
  }
  if {$upper_driver eq "" || ![string match BUF* [$upper_driver getName]]} continue
  $clock disconnect
  $clock connect $upper
  dict set leaves [$driver getName] $driver
  incr moved
}
set removed 0
dict for {name driver} $leaves {
  set output [$driver findITerm Y]
  set net [$output getNet]
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::report "Early strip clock: $moved strip clock pins moved ahead of their leaf buffers, $removed leaf buffers left idle and removed"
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
report_checks -path_delay max -corner WC -group_path_count 20 -format end > $reports/cts_setup_ends.rpt
report_checks -path_delay max -corner WC -group_path_count 3 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt

detailed_placement
check_placement
