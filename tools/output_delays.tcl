# Output delays against a reference pin, restated as sign-off times them
#
# laypnr times an output's reference pin as a capturing clock: early with reconvergence
# credit for setup, late for hold. Sign-off's timer takes the pin's late arrival for -max
# and its early arrival for -min. We restate each such delay against the clock's edge,
# less that arrival, which gives sign-off's required times (top scan_out[41] at SS read
# -15.1 ps as given and +27.8 ps so, against sign-off's +29.3). The -max value follows the
# slow corner and the -min value the fast one, which are the corners that judge them.
proc restate_output_delays {file} {
  write_sdc -no_timestamp $file
  set delays {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> value clock flags pin port]} continue
    set side [expr {[lsearch $flags -min] >= 0 ? "min" : "max"}]
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    dict lappend delays $port [list [expr {$value - $arrival}] $clock $side $edges]
  }
  close $stream
  dict for {port entries} $delays {
    set port_object [get_ports $port]
    foreach clock [lsort -unique [lmap entry $entries {lindex $entry 1}]] {
      unset_output_delay -clock [get_clocks $clock] $port_object
    }
    foreach entry $entries {
      lassign $entry value clock side edges
      set_output_delay -clock [get_clocks $clock] -$side {*}$edges -add_delay $value $port_object
    }
  }
  return [dict size $delays]
}
