# Checks and views of the placed tile

set block [ord::get_db_block]
set failures {}

# Constraints reach every endpoint
set text ""
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  puts $text
  lappend failures "check_setup is not clean"
}

# Only standard cells, all of them legally placed
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    lappend failures "[$inst getName] is a [$master getType] macro ([$master getName]), which the tile has none of"
  } elseif {[string match DFFHQ* [$master getName]]} {
    lappend failures "[$inst getName] is a [$master getName] left out of the scan swap"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal ($message)"
}

# Every supply pin on its supply
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "Placed check: $failure" }
  utl::error FLW 910 "Placed tile: [llength $failures] failures"
}

# Timing at the slow corner
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_checks -path_delay max -corner WC -group_path_count 10 -format end > $reports/placed_setup_ends.rpt
report_checks -path_delay max -corner WC -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
set wns [worst_slack -max -corner WC]
set tns [total_negative_slack -max -corner WC]
utl::report [format "Placed timing at WC: WNS %.1f ps, TNS %.1f ps" $wns $tns]

# Views
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
