# Paths of the weight unit's last two stages, in both modes
# Settings from the environment: PATHS_DB, PATHS_SPEF (its OpenRCX extraction), PATHS_SDC,
# PATHS_MODE, PATHS_SLOW_LIBS, PATHS_FAST_LIBS, PATHS_OUT.

define_corners slow fast
foreach lib $::env(PATHS_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(PATHS_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(PATHS_DB)

# Parasitics and constraints, in sign-off's order
proc annotate {} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(PATHS_SPEF) }
}
annotate
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
annotate
source [file join [file dirname [info script]] .. tools output_delays.tcl]
restate_output_delays $::env(PATHS_OUT).written.sdc

# Worst path into each register group
set mode $::env(PATHS_MODE)
set stream [open $::env(PATHS_OUT).txt w]
puts $stream [format "%-6s %-28s %10s %10s" mode endpoints "setup SS" "hold FF"]
proc bits {name from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} { lappend names "$name\\\[$bit\\\]*" }
  return $names
}
foreach {label pattern} [list \
  weight_q      {u_weight.weight_q*} \
  weight_full_q {u_weight.weight_full_q*} \
  out_data_low  [bits u_weight.out_data 0 13] \
  out_data_high [bits u_weight.out_data 14 47] \
  product       {u_weight.product_*_q*} \
  chip          {*} \
] {
  set pins [get_pins -quiet [lmap name $pattern { string cat $name /D }]]
  if {$label eq "chip"} { set pins [all_registers -data_pins] }
  if {[llength $pins] == 0} {
    puts $stream [format "%-6s %-28s %10s %10s" $mode $label none none]
    continue
  }
  set setup [lindex [find_timing_paths -to $pins -path_delay max -corner slow -sort_by_slack] 0]
  set hold [lindex [find_timing_paths -to $pins -path_delay min -corner fast -sort_by_slack] 0]
  puts $stream [format "%-6s %-28s %10.1f %10.1f" $mode $label \
    [get_property $setup slack] [get_property $hold slack]]
  if {$label ne "chip"} {
    report_checks -to $pins -path_delay max -corner slow -fields {cap slew} -digits 1 > $::env(PATHS_OUT)_${label}_setup.rpt
    report_checks -to $pins -path_delay min -corner fast -fields {cap slew} -digits 1 > $::env(PATHS_OUT)_${label}_hold.rpt
  }
}
close $stream

# Slew on the nets that the ECO touched, and every electrical miss of the level
if {[info exists ::env(PATHS_NETS)] && [file exists $::env(PATHS_NETS)]} {
  set stream [open $::env(PATHS_NETS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set report [open $::env(PATHS_OUT)_slews.txt w]
  puts $report [format "%-40s %5s %14s" net pins "worst slew ps"]
  foreach name $names {
    set net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {$net eq ""} { puts $report [format "%-40s %5s %14s" $name - "not found"]; continue }
    set pins [get_pins -quiet -of_objects $net]
    set worst 0.0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} { set worst $slew }
    }
    puts $report [format "%-40s %5d %14.1f" $name [llength $pins] $worst]
  }
  close $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PATHS_OUT)_electrical.rpt
