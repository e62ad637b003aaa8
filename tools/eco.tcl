# Timing ECO on a routed level, in laypnr
#
# The routed level is timed on its own extraction at the slow and fast corners, and what
# remains after routing (hold on the top's short scan inputs to the nearest tiles) is
# repaired by laypnr's repair_routed_timing, which sizes
# and buffers on extracted parasitics, reroutes what it touched and extracts again, and
# undoes a round that makes things worse.
# Settings come from the environment: ECO_DB, ECO_OUT, ECO_SDC, ECO_SLOW_LIBS,
# ECO_FAST_LIBS, ECO_RCX_RULES, ECO_SET_RC, ECO_DONT_USE, ECO_FILL_CELLS, ECO_SETUP_MARGIN,
# ECO_HOLD_MARGIN (ps); optional ECO_SCAN_ROUTING (a script of net layer ranges).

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

# Fillers are laid again after the repair.
remove_fillers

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
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(ECO_OUT)/eco_before_ends.rpt

repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)]

filler_placement $::env(ECO_FILL_CELLS)
global_connect
set remaining [finish_route]
utl::report "ECO router markers left: $remaining"
if {$remaining > 0} { utl::error FLW 930 "ECO: $remaining router markers left" }
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
eco_report "after"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $::env(ECO_OUT)/eco_after_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $::env(ECO_OUT)/eco_after_hold_ends.rpt
write_db $::env(ECO_OUT)/puw_top.odb
