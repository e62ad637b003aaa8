# Slack of the paths that ECO 2 changed, at one corner, as sign-off reads it

foreach lib $::env(PATHS_LIBS) { read_liberty $lib }
read_db $::env(PATHS_DB)
set corner $::env(PATHS_CORNER)
set label $::env(PATHS_LABEL)

read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)
source $::env(PATHS_OUTPUT_DELAYS)
restate_output_delays $::env(PATHS_OUT)/${label}_${corner}_written.sdc

# Each changed path is named by a pin that both releases hold: the D of the tile's error flag,
# and the output of the top's address compare. Its worst setup and hold paths through the pin
# are kept in full.
set report $::env(PATHS_OUT)/${label}_${corner}.rpt
file delete $report
foreach name $::env(PATHS_PINS) {
  set pin [get_pins $name]
  if {![llength $pin]} { utl::error FLW 989 "Changed paths: no pin $name" }
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $pin -path_delay $delay]
    if {![llength $paths]} { utl::error FLW 988 "Changed paths: no $kind path through $name" }
    utl::report [format "Changed path %s at %s, %s: %s slack %.1f ps, from %s to %s" $label $corner $name $kind \
      [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
    report_checks -through $pin -path_delay $delay -fields {fanout cap slew} -digits 1 >> $report
  }
}
