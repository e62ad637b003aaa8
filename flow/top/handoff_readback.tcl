# The hand-off SDC read back at one corner with the hand-off netlist, the tile's timing model
# and the SPEF, as an integrator would read them

set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set status 0
try {
  foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
  read_verilog $::env(READBACK_NETLIST)
  link_design puw_top

  puts "Read-back $mode $corner: SDC start"
  read_sdc $::env(READBACK_SDC)
  puts "Read-back $mode $corner: SDC end"
  read_spef $::env(READBACK_SPEF)

  # Setup checks, unconstrained endpoints included
  # The asynchronous inputs are bounded by set_max_delay alone, so they are the only inputs
  # that may lack an input delay.
  with_output_to_variable setup {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $setup] ne ""} {
    puts $setup
    set status 1
  }
  with_output_to_variable inputs { check_setup -verbose -no_input_delay }
  set missing [lsort [lrange [split [string trim $inputs] \n] 1 end]]
  set missing [lmap name $missing { string trim $name }]
  if {$missing ne [lsort $::env(READBACK_ASYNC_INPUTS)]} {
    puts $inputs
    puts "Inputs without an input delay: [join $missing], expected [join [lsort $::env(READBACK_ASYNC_INPUTS)]]"
    set status 1
  }

  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1

  # Both clock edges at every register
  # A clock gate can stop one edge of its clock while check_setup still counts the registers
  # behind it as clocked, so each register's clock pin must see a rising and a falling arrival.
  set clock_pins [all_registers -clock_pins]
  set stopped {}
  foreach pin $clock_pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) >= 1e30} {
        lappend stopped [get_full_name $pin]
        break
      }
    }
  }
  if {[llength $stopped]} {
    puts "Register clock pins without both edges: [llength $stopped], for example [lrange $stopped 0 4]"
    set status 1
  }
  with_output_to_variable setup_slack { report_worst_slack -max -digits 1 }
  with_output_to_variable hold_slack { report_worst_slack -min -digits 1 }
  regexp {(-?[0-9.]+)} $setup_slack -> setup_wns
  regexp {(-?[0-9.]+)} $hold_slack -> hold_wns
  puts [format "Read-back %s %s: check_setup %s, %d of %d registers clocked, setup WNS %s ps, hold WNS %s ps" \
    $mode $corner [expr {$status ? "not clean" : "clean"}] [expr {[llength $clock_pins] - [llength $stopped]}] \
    [llength $clock_pins] $setup_wns $hold_wns]
} on error message {
  puts "Error: $message"
  set status 1
}
exit $status
