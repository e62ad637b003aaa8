# Timing of the routed top at one corner, as sign-off reads it

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(TIMING_DB)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)

# Parasitics before and after the SDC
# The port budgets count from the register nearest the mean clock arrival on the extracted
# tree, and set_load reaches a net only when its parasitics are read again.
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# Output delays against a reference pin, as sign-off times them
source $::env(TIMING_OUTPUT_DELAYS)
restate_output_delays $out/${corner}_written.sdc

report_checks -path_delay max -group_path_count 20 -format end > $out/${corner}_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/${corner}_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/${corner}_hold.rpt
report_clock_latency -include_internal_latency -digits 1 > $out/${corner}_latency.rpt

utl::report [format "Routed timing at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Worst setup path with no scan port on it
foreach path [find_timing_paths -path_delay max -group_path_count 10000 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {![string match scan_* $start] && ![string match scan_* $end] && ![string match */scan_* $end]} {
    utl::report [format "Routed timing at %s without the scan ports: setup WNS %.1f ps, from %s to %s" \
      $corner [get_property $path slack] $start $end]
    break
  }
}

# Port registers against their mean clock arrival
# The strip's and the collectors' registers take the lane ports; each group must lie within
# the specification's 45 ps of the mean arrival over both.
set arrivals {}
foreach pin [get_pins -hier {u_lane*/CLK}] {
  if {[get_property [get_cells -of_objects $pin] is_sequential] && ![string match *u_icg* [get_full_name $pin]]} {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] early early_pin
lassign [lindex $arrivals end] late late_pin
utl::report [format "Port registers at %s: %d, mean clock arrival %.1f ps, earliest %.1f (%s), latest %.1f (%s)" \
  $corner [llength $arrivals] $mean [expr {$early - $mean}] $early_pin [expr {$late - $mean}] $late_pin]
