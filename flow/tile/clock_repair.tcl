# Timing repair behind the clock tree

# Port budgets count from the mean clock arrival at the registers, which exists only once
# the tree is built, so we read the SDC again before repairing.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree as built
set reports $::env(REPORTS_DIR)
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt

repair_timing_helper

foreach corner {WC BC} {
  utl::report [format "Clock tree timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Port cells
# Sign-off wants a buffer or an inverter of its own at every port. Repair folds some of them
# into logic, so we buffer each port that has lost its own and keep them all from here on.
set block [ord::get_db_block]
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  set cells [$net getITerms]
  if {![llength $cells]} continue
  if {[llength $cells] == 1 && [regexp {^(BUF|INV)} [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    [[lindex $cells 0] getInst] setDoNotTouch 1
    continue
  }
  if {[$port getIoType] ne "INPUT"} {
    utl::error FLW 921 "Port cells: output [$port getName] has no buffer of its own"
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer
  [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
  incr added
}
utl::report "Port cells: $added inputs buffered again"

detailed_placement
check_placement
