# Flat timing of a top with its hardened blocks, each block's parasitics read at its instances

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "flat timing: $name is not set"
  exit 1
}

proc fail {text} {
  puts stderr "flat timing: $text"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} { fail "no file $path" }
  return $path
}

set top [setting FLAT_TOP]
set corner [setting FLAT_CORNER]
set block_spef [setting FLAT_BLOCK_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set instances [setting FLAT_BLOCK_INSTANCES]
sta::set_thread_count [setting FLAT_THREADS 4]

foreach library [setting FLAT_LIBS] { read_liberty $library }
foreach netlist [setting FLAT_NETLISTS] { read_verilog [need_file $netlist] }
link_design $top

# Parasitics, the top's first and then one copy of the block's for each instance
# A level not yet routed takes "none" and is timed on pin loads alone, and the result says so.
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} { fail "no instance $instance in $top" }
}
if {$top_spef ne "none"} { read_spef [need_file $top_spef] }
if {$block_spef ne "none"} {
  foreach instance $instances { read_spef -path $instance [need_file $block_spef] }
}

# The port budgets count from the mean clock arrival at the registers, which the SDC finds
# only with the tree marked as built and the parasitics in place.
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# Slack at both checks, with the paths that set them kept beside the result
# The checks judged are those from register to register, across the hierarchy too. Paths
# from and to the top's ports are listed but not judged here: their budgets count from the
# mean clock arrival at the top's own registers (Specification, Timing budgets), and a flat
# session's mean takes in the tiles' registers as well. Sign-off times those paths at the
# top with the tile's views.
set setup_all [sta::worst_slack -max]
set hold_all [sta::worst_slack -min]
proc worst_between {side} {
  set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { fail "no register-to-register path at $::corner" }
  return [get_property [lindex $paths 0] slack]
}
set setup [worst_between max]
set hold [worst_between min]
foreach value [list $setup $hold $setup_all $hold_all] {
  if {![string is double -strict $value]} { fail "no slack at $corner" }
}
set report [setting FLAT_REPORT]
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 5 -sort_by_slack -format full_clock_expanded > $report
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay min \
  -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end >> $report

# Time in the libraries' unit, picoseconds on this kit
set checked [split [setting FLAT_CHECKS "setup hold"]]
set verdict PASS
if {"setup" in $checked && $setup < 0} { set verdict FAIL }
if {"hold" in $checked && $hold < 0} { set verdict FAIL }
set line [format "flat_timing %s corner=%s parasitics=%s blocks=%d reg_setup_wns_ps=%.1f reg_hold_wns_ps=%.1f all_setup_wns_ps=%.1f all_hold_wns_ps=%.1f judged=%s,registers %s" \
  $top $corner [file tail $top_spef],[file tail $block_spef] [llength $instances] $setup $hold $setup_all $hold_all [join $checked ,] $verdict]
puts $line
set handle [open [setting FLAT_RESULT] w]
puts $handle $line
close $handle
if {$verdict ne "PASS"} { exit 1 }
