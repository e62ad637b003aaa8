# Clock insertion delay and skew at a block's registers, at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "clock tree: $name is not set"
  exit 1
}

proc fail {text} {
  puts stderr "clock tree: $text"
  exit 1
}

set top [setting CLOCK_TOP]
set corner [setting CLOCK_CORNER]
set clock [setting CLOCK_NAME clk]
set limit [setting CLOCK_PORT_SPREAD_PS 45]
set inputs [setting CLOCK_INPUT_PORTS {in_* cal_req_* wake_* rst_n}]
set outputs [setting CLOCK_OUTPUT_PORTS {out_* cal_rsp_*}]
sta::set_thread_count [setting CLOCK_THREADS 4]

foreach library [setting CLOCK_LIBS] { read_liberty $library }
read_verilog [setting CLOCK_NETLIST]
link_design $top
read_sdc [setting CLOCK_SDC]
# Before routing, "none" times the tree on pin loads alone, and the result line says so.
set spef [setting CLOCK_SPEF]
if {$spef ne "none"} {
  if {![file exists $spef]} { fail "no file $spef" }
  read_spef $spef
}
set_propagated_clock [all_clocks]

# Arrival of the rising clock at a register's clock pin
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { fail "no clock arrival at [get_full_name $pin]" }
  return $value
}

proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] { lappend pins $pin }
  }
  return $pins
}

set registers [all_registers -clock $clock -cells]
if {![llength $registers]} { fail "no registers on $clock" }
set arrivals {}
foreach pin [clock_pins $registers] { lappend arrivals [arrival $pin] }
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Registers on port paths, balanced as one group about their own mean
set port_cells [concat \
  [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]
set is_register {}
foreach cell $registers { dict set is_register [get_full_name $cell] 1 }
set port_registers {}
foreach cell $port_cells {
  if {[dict exists $is_register [get_full_name $cell]]} { lappend port_registers [get_full_name $cell] }
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} { fail "no registers on port paths" }
set port_arrivals {}
foreach pin [clock_pins [get_cells $port_registers]] { lappend port_arrivals [arrival $pin] }
set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
set spread 0.0
foreach value $port_arrivals {
  set spread [expr {max($spread, abs($value - $port_mean))}]
}

set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
set line [format "clock_tree %s corner=%s parasitics=%s registers=%d insertion_ps=%.1f min_ps=%.1f max_ps=%.1f skew_ps=%.1f port_registers=%d port_mean_ps=%.1f port_spread_ps=%.1f limit_ps=%s %s" \
  $top $corner [expr {$spef eq "none" ? "none" : [file tail $spef]}] [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end] \
  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $port_registers] $port_mean $spread $limit $verdict]
puts $line
set handle [open [setting CLOCK_RESULT] w]
puts $handle $line
close $handle
if {$verdict ne "PASS"} { exit 1 }
