# Port delays against a reference pin, restated as sign-off times them
#
# laypnr times an output's reference pin as a capturing clock: early with reconvergence
# credit for setup, late for hold. Sign-off's timer takes the pin's late arrival for -max
# and its early arrival for -min. We restate each such delay against the clock's edge,
# less that arrival, which gives sign-off's required times (top scan_out[41] at SS read
# -15.1 ps as given and +27.8 ps so, against sign-off's +29.3). An input delay's reference
# pin launches the port, and laypnr read the top's scan_in[46] into tile 11 20 ps early
# against sign-off (top-route-13), so input delays are restated too, plus the pin's late
# arrival for -max and its early one for -min. The -max value follows the slow corner and
# the -min value the fast one, which are the corners that judge them.
#
# With both corners loaded, the SDC's reference is the register nearest the mean at both at
# once, which on a deep tree stood 18 ps from the slow corner's own (top-route-13), while
# sign-off times one corner a session. So each value takes its arrival from the register
# nearest the mean clock arrival of its own corner, as the sign-off command's SDC helper
# measures it.
proc corner_reference {clock corner} {
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $corner]} { return "" }
  set latencies [dict get $found $corner]
  set mean [::clock_arrival::mean $latencies]
  set best ""
  set gap 1e30
  dict for {pin latency} $latencies {
    set name [get_full_name $pin]
    set off [expr {abs($latency - $mean)}]
    if {$off < $gap || ($off == $gap && $name < $best)} { set gap $off; set best $name }
  }
  return $best
}
proc restate_output_delays {file} {
  write_sdc -no_timestamp $file
  set delays {}
  set references {}
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {![regexp {^set_(output|input)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> kind value clock flags pin port]} continue
    set side [expr {[lsearch $flags -min] >= 0 ? "min" : "max"}]
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    set corners [lmap scene [sta::scenes] { $scene name }]
    set judge [expr {$side eq "max" ? "slow" : "fast"}]
    if {[llength $corners] > 1 && $judge in $corners} {
      if {![dict exists $references $clock,$judge]} { dict set references $clock,$judge [corner_reference $clock $judge] }
      set own [dict get $references $clock,$judge]
      if {$own ne ""} { set pin $own }
    }
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    set restated [expr {$kind eq "output" ? $value - $arrival : $value + $arrival}]
    dict lappend delays [list $kind $port] [list $restated $clock $side $edges]
  }
  close $stream
  dict for {key entries} $delays {
    lassign $key kind port
    set port_object [get_ports $port]
    foreach clock [lsort -unique [lmap entry $entries {lindex $entry 1}]] {
      unset_${kind}_delay -clock [get_clocks $clock] $port_object
    }
    foreach entry $entries {
      lassign $entry value clock side edges
      set_${kind}_delay -clock [get_clocks $clock] -$side {*}$edges -add_delay $value $port_object
    }
  }
  return [dict size $delays]
}
