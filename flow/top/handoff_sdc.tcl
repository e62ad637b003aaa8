# Stand-alone constraints of the routed top for one mode, resolved from the project's SDC

# The tiles are read as blocks from their LEF, so that the mean clock arrival leaves them out
# as it does at sign-off.
foreach lef $::env(SDC_LEFS) { read_lef $lef }
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_verilog $::env(SDC_NETLIST)
link_design puw_top
foreach corner $corners { read_spef -corner $corner $::env(SDC_SPEF) }
set ::clock_tree_built 1

namespace eval handoff {
  variable lines {}
  variable quiet 0
  variable recorded 0
  variable helper /opt/signoff/sdc.tcl
}

# Recorder
# Every SDC command is wrapped, so that the project's SDC constrains this session as usual
# and each command is also written out with its arguments as they were evaluated. The wrapper
# calls through uplevel, because the timer reads the calling command of each frame as a list.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_clock_sense set_propagated_clock set_input_delay
  set_output_delay set_load set_driving_cell set_drive set_input_transition set_timing_derate
  set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check
  set_sense set_ideal_network set_ideal_latency set_ideal_transition set_data_check group_path
  set_logic_zero set_logic_one set_logic_dc set_max_time_borrow set_min_pulse_width
  set_operating_conditions set_wire_load_model set_wire_load_mode set_port_fanout_number
  set_fanout_load set_resistance set_max_area set_units}
foreach command $sdc_commands {
  if {[info commands ::$command] eq ""} continue
  rename ::$command ::handoff::sdc_$command
  proc ::$command args [format {
    ::handoff::record %1$s $args
    set command [linsert $args 0 ::handoff::sdc_%1$s]
    incr ::handoff::quiet
    try { uplevel 1 $command } finally { incr ::handoff::quiet -1 }
  } $command]
}

# Case analysis at 1 on a port
# OpenSTA passes no rising edge through the kit's clock gate once its test enable is held at 1,
# so such a value is moved from the port to the other sinks of its buffer tree, which times the
# same paths, and the gates' enables are left free. The written comment names the sinks, so
# any other kind of sink stops the script.
proc handoff::port_sinks {port} {
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
  set nets [get_nets -quiet [get_full_name $port]]
  if {[llength $nets] != 1} { error "no net of the name of port [get_full_name $port]" }
  set held {}
  set gates {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend nets [get_nets -of_objects $output]
        }
      } elseif {[get_property $cell is_clock_gate]} {
        lappend gates $pin
      } elseif {[get_property $cell is_macro] || [dict exists $registers [get_full_name $cell]]} {
        lappend held $pin
      } else {
        error "[get_full_name $port] reaches [get_full_name $pin] ([get_property $cell ref_name]),\
          which is neither a register, a macro nor a clock gate"
      }
    }
  }
  return [list $held $gates]
}

rename ::set_case_analysis ::handoff::case_on_objects
proc ::set_case_analysis args {
  lassign $args value objects
  set types [lsort -unique [lmap object $objects { handoff::object_type $object }]]
  if {$::handoff::quiet || [llength $args] != 2 || $value ne "1" || $types ne "Port"} {
    return [uplevel 1 [list ::handoff::case_on_objects {*}$args]]
  }
  set registers {}
  set macros {}
  set gates {}
  foreach port $objects {
    lassign [handoff::port_sinks $port] held found
    foreach pin $held {
      if {[get_property [get_cells -of_objects $pin] is_macro]} { lappend macros $pin } else { lappend registers $pin }
    }
    lappend gates {*}$found
  }
  if {![llength $gates]} {
    return [uplevel 1 [list ::handoff::case_on_objects $value $objects]]
  }

  set names {}
  foreach group {registers macros gates} {
    dict set names $group [join [lsort -unique [lmap pin [set $group] { get_property $pin lib_pin_name }]] ", "]
  }
  set ports [join [lmap port $objects { get_full_name $port }] ", "]
  set gate_cells [join [lsort -unique [lmap pin $gates { get_property [get_cells -of_objects $pin] ref_name }]] ", "]
  set text "$ports is held at 1 where its buffer tree ends rather than at the port: the\
    [dict get $names registers] pins of [llength $registers] scan flops and the [dict get $names macros] pins of\
    [llength $macros] tiles. The tree's [llength $gates] clock gates ($gate_cells, pin [dict get $names gates])\
    stay free, because OpenSTA passes no rising clock edge through the gate once its test enable is\
    held at 1, and the registers behind the gates would lose their clock. Holding the same net at the flops\
    and the tiles times the same shift paths."
  foreach line [regexp -all -inline {\S.{0,90}(?=\s|$)} $text] { handoff::emit "# $line" }
  foreach pins [list $macros $registers] {
    if {[llength $pins]} { ::handoff::case_on_objects $value $pins }
  }
}

proc handoff::emit {line} {
  variable lines
  if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} return
  lappend lines $line
}

proc handoff::number {value} {
  set text [format %.6f $value]
  regsub {0+$} $text {} text
  regsub {\.$} $text {} text
  return $text
}

proc handoff::object_type {value} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $value -> type]} { return $type }
  return ""
}

# Ports by whole bus where a bus is complete, and [all_inputs] or [all_outputs] where they fit
proc handoff::ports_text {names} {
  set wanted [lsort $names]
  foreach {all text} [list [all_inputs] {[all_inputs]} [all_outputs] {[all_outputs]}] {
    if {[lsort [lmap port $all {get_full_name $port}]] eq $wanted} { return $text }
  }
  set buses {}
  set patterns {}
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} { dict lappend buses $base $name } else { lappend patterns $name }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return "\[get_ports {[join $patterns]}\]"
}

proc handoff::objects_text {objects} {
  set groups {}
  foreach object $objects {
    set type [object_type $object]
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    dict lappend groups $type $name
  }
  set parts {}
  dict for {type names} $groups {
    switch -- $type {
      Port { lappend parts [ports_text $names] }
      Pin { lappend parts "\[get_pins {[join [lsort -dictionary $names]]}\]" }
      Clock { lappend parts "\[get_clocks {[join [lsort $names]]}\]" }
      Instance { lappend parts "\[get_cells {[join [lsort -dictionary $names]]}\]" }
      Net { lappend parts "\[get_nets {[join [lsort -dictionary $names]]}\]" }
      default { error "no SDC form for a $type object" }
    }
  }
  set text [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]

  # The written form must find exactly the objects that the project's SDC named.
  set found [lsort [lmap object [uplevel #0 [list subst $text]] {
    expr {[object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}
  }]]
  set wanted [lsort [lmap object $objects {
    expr {[object_type $object] eq "Clock" ? [get_name $object] : [get_full_name $object]}
  }]]
  if {$found ne $wanted} { error "$text finds [llength $found] objects, not the [llength $wanted] named" }
  return $text
}

proc handoff::render {value} {
  if {[string is double -strict $value]} { return [number $value] }
  if {[llength $value] > 0 && [lsearch -not [lmap item $value {expr {[object_type $item] ne ""}}] 1] < 0} {
    return [objects_text $value]
  }
  if {[regexp {^[-\w.]+$} $value]} { return $value }
  return [list $value]
}

proc handoff::record {command arguments} {
  variable quiet
  variable recorded
  if {$quiet} return
  set words [list $command]
  foreach argument $arguments { lappend words [render $argument] }
  emit [join $words " "]
  incr recorded
}

# Player
# The project's SDC is run a command at a time, so that its comments stay in place and its
# own files are taken in where it sources them. Tcl that only sets variables writes nothing.
proc handoff::play {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text \n] {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
      emit [string trimright $line]
      continue
    }
    append command $line \n
    if {![info complete $command] || [string match {*\\} $line]} continue
    run [string trim $command]
    set command ""
  }
  if {$command ne ""} { error "$file ends inside a command" }
}

proc handoff::run {command} {
  variable helper
  variable recorded
  variable quiet
  regexp {^(\S+)} $command -> head
  if {$head eq "source"} {
    set file [lindex $command 1]
    if {$file eq $helper} {
      uplevel #0 $command
      emit "# Port delays count from the clock's arrival at the reference pin named in the header."
    } else {
      play $file
    }
    return
  }
  set before $recorded
  if {$head eq "set"} { incr quiet }
  try { uplevel #0 $command } finally { if {$head eq "set"} { incr quiet -1 } }
  if {$recorded == $before && $head ni {set lappend for foreach if incr}} {
    error "'$command' writes no constraint that this script knows"
  }
}

handoff::play $::env(SDC_PROJECT)
set body $handoff::lines
set handoff::lines {}

# Reference pins and mean arrivals
set table {}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock label
  set pin $::clock_arrival::chosen($name)
  lassign [::clock_arrival::measure $clock] clock_name pins means
  foreach corner $corners {
    set times [lmap {register at} $pins { expr {[dict get $at $corner] * 1e12} }]
    set mean [expr {[dict get $means $corner] * 1e12}]
    set own [expr {[dict get $pins $pin $corner] * 1e12}]
    lappend table [list $clock $corner [dict size $pins] $mean [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] $own $label]
  }
}

# Paths from the repository's root, as the project names them
proc handoff::local {path} {
  set root [pwd]/
  return [expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}]
}

set header [list \
  "# puw_top, $::env(SDC_MODE) mode, stand-alone constraints" \
  "# Generated by flow/top/handoff_sdc.tcl from $::env(SDC_PROJECT) on the routed top" \
  "# ([handoff::local $::env(SDC_NETLIST)] and [handoff::local $::env(SDC_SPEF)]). Do not edit:" \
  "# make handoff writes it again." \
  "#" \
  "# Port delays count from the clock's arrival at a reference pin: the register of the top" \
  "# nearest the mean clock arrival over the top's own registers at every corner, as the" \
  "# project's constraints choose it (the tiles are macros and are not counted). The mean, the" \
  "# spread and the reference pin's own arrival, after the clock port, in ps:" \
  "#" \
  [format "# %-9s %-8s %9s %8s %8s %8s %10s" clock corner registers mean earliest latest reference]]
foreach row $table {
  lassign $row clock corner count mean early late own label
  lappend header [format "# %-9s %-8s %9d %8.1f %8.1f %8.1f %10.1f" $clock $corner $count $mean $early $late $own]
}
lappend header "#"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock label
  lappend header "# $clock reference pin: $label"
}
foreach line [concat $header [list ""] $body] { handoff::emit $line }
handoff::emit ""
handoff::emit "# Clock tree"
handoff::emit "# The netlist holds the routed clock trees and the SPEF their wires, so both clocks are propagated."
handoff::emit "set_propagated_clock \[all_clocks\]"

set out [open $::env(SDC_OUT) w]
puts $out [join $handoff::lines \n]
close $out

set clocks [open $::env(SDC_CLOCKS) w]
puts $clocks "clock\tcorner\tregisters\tmean_ps\tearliest_ps\tlatest_ps\treference_ps\treference_pin"
foreach row $table {
  lassign $row clock corner count mean early late own label
  puts $clocks [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $clock $corner $count $mean $early $late $own $label]
}
close $clocks
puts "Hand-off SDC $::env(SDC_MODE): [llength $body] lines, [llength [array names ::clock_arrival::chosen]] reference pins"
