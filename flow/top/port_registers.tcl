# Clock arrival of the port registers against the mean over all registers of clk

# The strip's registers take the candidate inputs and the collectors drive the outputs. We
# report each group's spread from the mean arrival over every register of clk at the given
# corner, which is where the port budgets count from.
proc report_port_registers {stage corner} {
  set all {}
  set groups [dict create strip {} collector {}]
  foreach pin [get_pins -hier */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    if {[get_full_name [get_property $pin clocks]] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set name [get_full_name $pin]
    lappend all $arrival
    if {[string match {u_lane*u_strip.*_q*} $name] && ![string match *wake_q* $name]} {
      dict lappend groups strip [list $arrival $name]
    } elseif {[string match {u_lane*u_collector.*} $name]} {
      dict lappend groups collector [list $arrival $name]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  dict for {group arrivals} $groups {
    set arrivals [lsort -real -index 0 $arrivals]
    set total [tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]]
    utl::report [format "Port registers at %s, %s: %d %s registers, mean of all %.1f ps, group mean %+.1f, earliest %+.1f, latest %+.1f" \
      $stage $corner [llength $arrivals] $group $mean [expr {$total / [llength $arrivals] - $mean}] \
      [expr {[lindex $arrivals 0 0] - $mean}] [expr {[lindex $arrivals end 0] - $mean}]]
  }
}
