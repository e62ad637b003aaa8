# Preliminary views of the tile from its placed database, one corner a session

foreach lef $::env(VIEW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_def $::env(VIEW_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(VIEW_SDC)

# Clock tree
# The placed tile has no tree yet. We build one here, on the slow corner only, so that the
# views carry an insertion delay close to the routed tile's and the top balances against it.
if {$::env(VIEW_BUILD_TREE)} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable
  detailed_placement
  write_def $::env(VIEW_TREE_DEF)
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(VIEW_OUT)/puw_tile_$::env(VIEW_CORNER)_latency.rpt
write_timing_model -library_name puw_tile_$::env(VIEW_CORNER) $::env(VIEW_OUT)/puw_tile_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/puw_tile.lef
}
