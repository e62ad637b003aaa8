# Timing view of the routed tile at one corner, and its abstract

foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Tree at this corner
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
report_clock_latency -include_internal_latency -digits 1 > $out/puw_tile_${corner}_latency.rpt
report_clock_skew -digits 1 > $out/puw_tile_${corner}_skew.rpt
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
utl::report [format "Tile view %s: clock slew at the registers up to %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner $slew [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name puw_tile_$corner $out/puw_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/puw_tile.lef
}
