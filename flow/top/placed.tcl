# Checks, timing and views of the placed top

set block [ord::get_db_block]
set failures {}

set text ""
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $text] ne ""} {
  puts $text
  lappend failures "check_setup is not clean"
}

# Twelve tiles in place, every flop but the reset synchronizers' a scan flop
set tiles 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    incr tiles
    if {![$inst isFixed]} { lappend failures "[$inst getName] is not fixed" }
  } elseif {[string match DFFHQ* [$master getName]]} {
    lappend failures "[$inst getName] is a [$master getName] left out of the scan swap"
  }
}
if {$tiles != 12} { lappend failures "$tiles tiles, not 12" }
set violations [check_placement -verbose]

# Cells fixed by script lie on rows too, which check_placement takes on trust
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  set on_row 0
  if {[dict exists $rows [$box yMin]]} {
    foreach span [dict get $rows [$box yMin]] {
      if {[lindex $span 0] <= [$box xMin] && [lindex $span 1] >= [$box xMax]} { set on_row 1 }
    }
  }
  if {!$on_row} { lappend failures "[$inst getName] is fixed off the rows" }
}
if {$violations ne "" && $violations > 0} { lappend failures "$violations placement violations" }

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
  utl::error FLW 960 "Placed top: [llength $failures] failures"
}

# Setup repair at placement
# The flow repairs only slew and load before the tree, so we repair setup here as well, to
# judge the floorplan by its timing rather than by unbuffered long wires.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(TOP_SCAN_ROUTING)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

# Timing at the slow corner, hold at the fast one
# The compute paths without the scan ports are reported apart: the scan ports' budgets in
# functional mode leave the top almost no time for the route to the far tiles.
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -corner WC -group_path_count 20 -format end > $reports/placed_setup_ends.rpt
report_checks -path_delay max -corner WC -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/placed_setup.rpt
report_checks -path_delay min -corner BC -group_path_count 5 -digits 1 > $reports/placed_hold.rpt
report_design_area > $reports/placed_area.rpt
set wns [worst_slack -max -corner WC]
set tns [total_negative_slack -max -corner WC]
utl::report [format "Placed timing at WC: WNS %.1f ps, TNS %.1f ps" $wns $tns]
foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 10000 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![string match scan_* $start] && ![string match scan_* $end] && ![string match */scan_* $end]} {
    utl::report [format "Placed timing at WC without the scan ports: WNS %.1f ps, from %s to %s" \
      [get_property $path slack] $start $end]
    break
  }
}

write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog $::env(RESULTS_DIR)/3_5_place_dp.v
