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

# Early scan outputs
# The scan outputs cross the top to its west edge, up to 460 um of wire, which the top's
# budget for them doesn't quite cover (top-route-6: -29 ps at SS). The last flop of each
# chain is therefore clocked one buffer level earlier, from its leaf buffer's input: about
# 20 ps, inside the 45 ps that port registers may stand from the mean clock arrival.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set block [ord::get_db_block]
set moved 0
for {set chain 0} {$chain < 4} {incr chain} {
  set inst [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {$inst ne "" && ![string match SDFH* [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq ""} { utl::error FLW 942 "Early scan outputs: no flop behind scan_out\[$chain\]" }
  set clock [$inst findITerm CLK]
  set leaf [driver_of [$clock getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
  $clock disconnect
  $clock connect [[$leaf findITerm A] getNet]
  incr moved
}
estimate_parasitics -placement
utl::report "Early scan outputs: $moved chain ends clocked ahead of their leaf buffers"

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

# Scan enable tree
# The flow times the functional mode alone, which holds scan_en at 0, and repair leaves a
# constant net alone, so the buffers that placement's repair put into the scan enable tree
# keep whatever drive they got.
# Sign-off still reads the tree's slews: an INVx2 with 16 loads ahead of another with 17 gave
# 321 ps at the root clock gate's SE against the limit of 320 (tile-signoff-3). Every buffer
# or inverter of the tree that drives eight loads or more gets a drive of at least 4.
set db [ord::get_db]
set resized 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(INV|BUF)x(\d+)f?_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind size vt]} continue
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    if {$output eq "" || $output eq "NULL"} continue
    lappend nets $output
    if {$size < 4 && [llength [$output getITerms]] > 8} {
      # A port's own buffer is kept from repair, but may still be resized here.
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster ${kind}x4_ASAP7_75t_$vt]
      $inst setDoNotTouch $kept
      incr resized
    }
  }
}
utl::report "Scan enable tree: $resized buffers and inverters driving eight loads or more raised to a drive of 4"

detailed_placement
check_placement
