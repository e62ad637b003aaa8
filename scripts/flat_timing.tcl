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

proc read_text {path} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

set top [setting FLAT_TOP]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set block_spef [setting FLAT_BLOCK_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
set instances [setting FLAT_BLOCK_INSTANCES]
set folder [setting FLAT_FOLDER]
sta::set_thread_count [setting FLAT_THREADS 4]

foreach library [setting FLAT_LIBS] { read_liberty $library }
foreach netlist [setting FLAT_NETLISTS] { read_verilog [need_file $netlist] }
link_design $top

# Parasitics, the top's first and then one copy of the block's for each instance
# A level not yet routed takes "none" and is timed on pin loads alone, and the result says so.
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} { fail "no instance $instance in $top" }
}

proc annotate {} {
  if {$::top_spef ne "none"} { read_spef [need_file $::top_spef] }
  if {$::block_spef ne "none"} {
    foreach instance $::instances { read_spef -path $instance [need_file $::block_spef] }
  }
}
annotate

# Port reference
# The port budgets count from the mean clock arrival at the top's own registers (Specification,
# Timing budgets), as sign-off finds it with the blocks as macros. In a flat session the SDC's
# at_mean_arrival would take the blocks' registers in as well, so the SDC is read from copies
# that call top_reference instead. The SDC's own choice is still recorded for the result.
set block_paths [lmap instance $instances { get_full_name [get_cells $instance] }]

proc in_block {pin} {
  set name [get_full_name $pin]
  foreach path $::block_paths {
    if {[string first "$path/" $name] == 0} { return 1 }
  }
  return 0
}

# {pin latency}: rising-edge registers of the clock, clock gates left out, each at the midpoint
# of its early and late arrival after the clock's rising edge
proc clock_sinks {clock} {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set found $pin [expr {($early + $late) / 2 - $rise}]
  }
  return $found
}

proc mean {sinks} {
  expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}
}

proc nearest {sinks target} {
  set ranked [lmap {pin time} $sinks { list [expr {abs($time - $target)}] [get_full_name $pin] $pin }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

proc top_reference {clock} {
  set chosen [at_mean_arrival $clock]
  if {[llength $chosen] != 4} { fail "the SDC's at_mean_arrival found no registers of $clock" }
  set chosen_pin [lindex $chosen 3]
  set chosen_mean [mean_clock_arrival $clock]

  # Same registers and measure as the SDC's, with the blocks' registers set aside
  set all [clock_sinks $clock]
  if {![dict size $all]} { fail "no registers of $clock" }
  if {abs([mean $all] - $chosen_mean) > 0.01 || ![dict exists $all $chosen_pin]} {
    fail [format "%s: mean %.3f ps over every register, the SDC's %.3f ps" $clock [mean $all] $chosen_mean]
  }
  set best [dict get $all [nearest $all $chosen_mean]]
  if {abs([dict get $all $chosen_pin] - $chosen_mean) - abs($best - $chosen_mean) > 0.01} {
    fail "$clock: the SDC's reference pin [get_full_name $chosen_pin] is not the one nearest the mean"
  }
  set own [dict filter $all script {pin time} { expr {![in_block $pin]} }]
  if {![dict size $own]} { fail "no registers of $clock outside the blocks" }
  set pin [nearest $own [mean $own]]

  dict set ::references $clock [list \
    [format "%s:%.1f:%s" $clock $chosen_mean [get_full_name $chosen_pin]] \
    [format "%s:%.1f:%s" $clock [mean $own] [get_full_name $pin]] \
    [format "%s registers=%d own=%d own_latency_ps=%.1f..%.1f" $clock [dict size $all] [dict size $own] \
      [tcl::mathfunc::min {*}[dict values $own]] [tcl::mathfunc::max {*}[dict values $own]]]]
  return [list -clock $clock -reference_pin $pin]
}

# Constraint copies
# The mode's SDC sources the port SDC by the path given, which the copy replaces.
set port_sdc [setting FLAT_PORT_SDC]
set port_copy $folder/${mode}_${corner}_ports.sdc
set mode_copy $folder/${mode}_${corner}.sdc
set port_text [read_text $port_sdc]
set calls [regexp -all -inline {\[at_mean_arrival (\w+)\]} $port_text]
set port_clocks {}
foreach {call clock} $calls {
  if {$clock ni $port_clocks} { lappend port_clocks $clock }
}
set replaced [regsub -all {\[at_mean_arrival } $port_text {[top_reference } port_text]
if {!$replaced || $replaced != [llength $calls] / 2} {
  fail "$port_sdc must call at_mean_arrival on named clocks alone"
}
write_text $port_copy $port_text
set pattern "source\\s+[regsub -all {[^\w/]} $port_sdc {\\&}]\\s*\n"
set mode_text [read_text [setting FLAT_SDC]]
if {[regsub -all $pattern $mode_text "source $port_copy\n" mode_text] != 1} {
  fail "[setting FLAT_SDC] does not source $port_sdc exactly once"
}
write_text $mode_copy $mode_text

# The SDC finds the registers' arrivals only with the tree marked as built and the
# parasitics in place. They are read again after it, as sign-off does, because a net that
# was timed before a set_load keeps its old load until its parasitics are read anew.
set ::clock_tree_built 1
set references {}
read_sdc $mode_copy
set_propagated_clock [all_clocks]
foreach clock $port_clocks {
  if {![dict exists $references $clock]} { fail "$port_sdc did not ask for the reference of $clock" }
}
annotate

# Port delays against a reference pin
# Some timers take the reference pin's early arrival for a setup check at an output, where
# sign-off takes its late one. FLAT_PORT_DELAYS names a script whose restate_output_delays
# sets each such delay against the clock's edge instead, with the arrival sign-off would use.
set port_delays [setting FLAT_PORT_DELAYS none]
set restated none
if {$port_delays ne "none"} {
  source [need_file $port_delays]
  set restated [restate_output_delays $folder/${mode}_${corner}_written.sdc]
  if {![string is integer -strict $restated] || $restated < 1} {
    fail "$port_delays restated no port delay"
  }
}

# Slack at both checks, with the paths that set them kept beside the result
# Register paths run across the hierarchy too. Port paths start at an input other than a
# clock or end at an output.
set registers_from [all_registers -clock_pins]
set registers_to [all_registers -data_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc worst_port {side} {
  set found {}
  foreach ends [list [list -from $::inputs] [list -to $::outputs]] {
    set path [worst $side {*}$ends]
    if {[llength $path]} { lappend found $path }
  }
  if {![llength $found]} { fail "no port path at $::corner in $::mode" }
  return [lindex [lsort -real -index 0 $found] 0]
}

set setup_all [sta::worst_slack -max]
set hold_all [sta::worst_slack -min]
set setup [lindex [worst max -from $registers_from -to $registers_to] 0]
set hold [lindex [worst min -from $registers_from -to $registers_to] 0]
lassign [worst_port max] port_setup port_setup_from port_setup_to
lassign [worst_port min] port_hold port_hold_from port_hold_to
foreach value [list $setup $hold $port_setup $port_hold $setup_all $hold_all] {
  if {![string is double -strict $value]} { fail "no slack at $corner in $mode" }
}

set report [setting FLAT_REPORT]
set details [list -group_path_count 5 -sort_by_slack -format full_clock_expanded]
report_checks -from $registers_from -to $registers_to -path_delay max {*}$details > $report
report_checks -from $registers_from -to $registers_to -path_delay min {*}$details >> $report
foreach side {max min} {
  report_checks -from $inputs -path_delay $side {*}$details >> $report
  report_checks -to $outputs -path_delay $side {*}$details >> $report
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end >> $report

# The extraction's stage and file, such as eco/puw_top.spef
proc spef_name {path} {
  if {$path eq "none"} { return none }
  file join [file tail [file dirname $path]] [file tail $path]
}

# Time in the libraries' unit, picoseconds on this kit
set checked [split [setting FLAT_CHECKS "setup hold"]]
set verdict PASS
if {"setup" in $checked && ($setup < 0 || $port_setup < 0)} { set verdict FAIL }
if {"hold" in $checked && ($hold < 0 || $port_hold < 0)} { set verdict FAIL }
set before [join [lmap clock $port_clocks { lindex [dict get $references $clock] 0 }] ,]
set after [join [lmap clock $port_clocks { lindex [dict get $references $clock] 1 }] ,]
foreach clock $port_clocks { puts "flat timing reference [lindex [dict get $references $clock] 2]" }
set line [format "flat_timing %s mode=%s corner=%s timer=%s parasitics=%s blocks=%d reference_sdc=%s reference_top=%s\
restated_ports=%s reg_setup_wns_ps=%.1f reg_hold_wns_ps=%.1f port_setup_wns_ps=%.1f(%s>%s) port_hold_wns_ps=%.1f(%s>%s)\
all_setup_wns_ps=%.1f all_hold_wns_ps=%.1f judged=%s,registers,ports %s" \
  $top $mode $corner [setting FLAT_TIMER] [spef_name $top_spef],[spef_name $block_spef] [llength $instances] \
  $before $after $restated \
  $setup $hold $port_setup $port_setup_from $port_setup_to $port_hold $port_hold_from $port_hold_to \
  $setup_all $hold_all [join $checked ,] $verdict]
puts $line
write_text [setting FLAT_RESULT] "$line\n"
if {$verdict ne "PASS"} { exit 1 }
