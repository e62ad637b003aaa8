# Timing ECO on a routed level, in laypnr
#
# Settings come from the environment: ECO_ROUND (before or after), ECO_DB, ECO_SPEF (the
# parasitics of ECO_DB from eco_extract.tcl), ECO_OUT, ECO_SDC, ECO_SLOW_LIBS, ECO_FAST_LIBS,
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), and for the repair ECO_DONT_USE,
# ECO_FILL_CELLS, ECO_LAYERS (signal layers, such as M2-M7), ECO_ROUTE_THREADS and the
# optional ECO_SCAN_ROUTING (a script of net layer ranges that sets scan_nets).
#
# The before round times the routed level. A level that meets both margins is left as it is
# and the round writes "closed" into ECO_OUT/verdict, so that the stage copies the routed
# database. Otherwise it repairs setup and hold on the parasitics, routes the nets that the
# repair touched and writes "repaired". The after round times the repaired level on its own
# extraction and fails where setup or hold still misses.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set out $::env(ECO_OUT)
set round $::env(ECO_ROUND)

# Parasitics and constraints, in sign-off's order
# The port budgets count from the register nearest the mean clock arrival, which the SDC
# finds on the layout at hand, so the parasitics come first. They are read again after the
# SDC, because its set_load lines reach a net only when its parasitics are read anew.
proc annotate {} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
}
annotate
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
annotate

source [file join [file dirname [info script]] output_delays.tcl]
utl::report "ECO: [restate_output_delays $out/${round}_written.sdc] ports restated against their reference's arrival"

proc eco_report {label} {
  foreach {corner side check} {slow max setup fast min hold} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
    utl::report [format "ECO %s: %s WNS %s %.1f ps, TNS %.1f ps, %s to %s" $label $check $corner \
      [get_property $path slack] [total_negative_slack -$side -corner $corner] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(ECO_OUT)/${label}_setup_ends.rpt
  report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(ECO_OUT)/${label}_hold_ends.rpt
  report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew} -digits 2 > $::env(ECO_OUT)/${label}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 3 -fields {cap slew} -digits 2 > $::env(ECO_OUT)/${label}_hold.rpt
}

eco_report $round
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]

# After the repair
if {$round eq "after"} {
  if {$setup < 0 || $hold < 0} {
    utl::error FLW 931 [format "ECO: the repaired level misses, setup %.1f ps at the slow corner, hold %.1f ps at the fast one" $setup $hold]
  }
  exit 0
}

# A level that meets both margins is left as it is.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  utl::report [format "ECO: setup and hold meet their margins (%s and %s ps), nothing repaired" $setup_margin $hold_margin]
  set stream [open $out/verdict w]; puts $stream closed; close $stream
  exit 0
}

# Repair
# laypnr's repair_routed_timing routes again from a start of its own, and lost the top's
# scan wires (top-route-4), so we repair with repair_timing on the parasitics, and only the
# nets whose pins changed or moved are routed again. The scan nets keep their layer ranges
# and get no new buffers; a buffer on them may be resized, and its nets are then routed again
# on those layers.
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)
set held {}
if {[info exists ::env(ECO_SCAN_ROUTING)] && $::env(ECO_SCAN_ROUTING) ne ""} {
  source $::env(ECO_SCAN_ROUTING)
  set_dont_touch [lmap net $scan_nets {get_nets [$net getName]}]
  set stream [open $out/held_nets.txt w]
  puts $stream [join [lmap net $scan_nets {$net getName}] \n]
  close $stream
  foreach net $scan_nets {
    foreach iterm [$net getITerms] { dict set held [[$iterm getInst] getName] [$iterm getInst] }
  }
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]]
  }
  return $pins
}
set pins_before [net_pins $block]

remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_buffer_removal
}
# Hold repair pads only the ends that miss the margin. By default laypnr also pads the ends
# that meet it narrowly, which took 3,835 buffers for 3 ends under a 10 ps margin on the top.
if {[worst_slack -min -corner fast] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# The scan nets' cells keep their places while the new cells are legalized.
set statuses [dict map {name inst} $held { $inst getPlacementStatus }]
dict for {name inst} $held { $inst setPlacementStatus LOCKED }
detailed_placement
dict for {name inst} $held { $inst setPlacementStatus [dict get $statuses $name] }

set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched $name }
}
set stream [open $out/touched_nets.txt w]
puts $stream [join $touched \n]
close $stream
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "ECO: [llength $touched] nets with new or moved pins routed again"
global_route -end_incremental
lassign [split $::env(ECO_LAYERS) -] bottom top
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0

filler_placement $::env(ECO_FILL_CELLS)
global_connect
set remaining [finish_route]
utl::report "ECO: router markers left: $remaining"
if {$remaining > 0} { utl::error FLW 930 "ECO: $remaining router markers left" }
write_db $out/[$block getName].odb
set stream [open $out/verdict w]; puts $stream repaired; close $stream
