# Tiles in one row, then the pins

# Tiles go west to east in lane order from the position that the outline worked out, their
# south edges on the first row above the south strip.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {$::env(TOP_STRIP_ROWS) * round(0.27 * $dbu)}]
set channel [expr {$::env(TOP_CHANNEL_SITES) * round(0.054 * $dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  regexp {u_tile\\?\[(\d+)\\?\]} [$inst getName] -> lane
  lappend tiles [list $lane $inst]
}
set y [expr {[$core yMin] + $strip}]
foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry lane inst
  set x [expr {$::env(TOP_TILE_X) + $lane * ([[$inst getMaster] getWidth] + $channel)}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::report [format "Tile %s at %.3f %.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

source $::env(PUW_ROOT)/flow/top/pins.tcl
