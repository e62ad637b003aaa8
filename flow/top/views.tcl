# Hand-off views of the routed top at one corner: its timing model and, with the slow
# corner, its abstract. One corner a session, so that each model holds its own corner's delays.

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
utl::report [format "Top view %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name puw_top_$corner $out/puw_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/puw_top.lef
}
