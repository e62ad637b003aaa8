# Timing ECO on a routed level, in laypnr
#
# The routed level is timed on its own extraction at the slow and fast corners, and what
# remains after routing (hold into the tiles at FF) is repaired on that extraction, and
# the nets that the repair touched are routed again.
# Settings come from the environment: ECO_DB, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS,
# ECO_FAST_LIBS, ECO_RCX_RULES, ECO_SET_RC, ECO_DONT_USE, ECO_FILL_CELLS,
# ECO_HOLD_MARGIN (ps), ECO_LAYERS (signal layers, such as M2-M7); optional ECO_SCAN_ROUTING
# (a script of net layer ranges).

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
source $::env(ECO_SET_RC)
set_dont_use $::env(ECO_DONT_USE)

# Layer ranges of the flow, such as the top's scan nets on M6 and M7
if {[info exists ::env(ECO_SCAN_ROUTING)] && $::env(ECO_SCAN_ROUTING) ne ""} {
  source $::env(ECO_SCAN_ROUTING)
}

# The port budgets count from the mean clock arrival at the port registers, which the SDC
# finds on the layout at hand, so it is read once the routes are extracted, as sign-off
# reads it. A routed stage's written SDC holds the reference register of an earlier stage.
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {label} {
  utl::report [format "ECO %s: setup WNS slow %.1f ps, TNS %.1f ps; hold WNS fast %.1f ps; slew over the bound at %d pins" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner fast] \
    [sta::max_slew_violation_count]]
}

eco_report "before"
set before_setup [worst_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(ECO_OUT)/eco_before_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(ECO_OUT)/eco_before_hold_ends.rpt

# A routed level that meets setup and hold here is left as it is.
if {[worst_slack -max -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0} {
  utl::report "ECO: setup and hold met on the extraction, nothing repaired"
  write_db $::env(ECO_OUT)/[[ord::get_db_block] getName].odb
  exit 0
}

# Hold repair, and the router for the nets it touched
# laypnr's repair_routed_timing was tried here first: it routes again from a start of its
# own and lost the top's wide scan wires (top-route-4, setup +107 to -73 ps). The repair is
# therefore OpenROAD's hold repair, which keeps setup, on the extracted routes, and only the
# nets of new or moved cells are routed again.
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getLocation] }
remove_fillers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::report "ECO: [dict size $touched] nets of new or moved cells routed again"
global_route -end_incremental
lassign [split $::env(ECO_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 0

filler_placement $::env(ECO_FILL_CELLS)
global_connect
set remaining [finish_route]
utl::report "ECO router markers left: $remaining"
if {$remaining > 0} { utl::error FLW 930 "ECO: $remaining router markers left" }
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
eco_report "after"
if {[worst_slack -max -corner slow] < min(0.0, $before_setup)} {
  utl::error FLW 931 [format "ECO: setup WNS at the slow corner fell to %.1f ps" [worst_slack -max -corner slow]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(ECO_OUT)/eco_after_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(ECO_OUT)/eco_after_hold_ends.rpt
write_db $::env(ECO_OUT)/[[ord::get_db_block] getName].odb
