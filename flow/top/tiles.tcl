# Tile boxes by lane, from the placed tile instances

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_box [dict create]
set tile_inst [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {![regexp {u_tile\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 930 "Tiles: [$inst getName] is no u_tile\[t\] instance"
  }
  dict set tile_inst $lane $inst
  set box [$inst getBBox]
  dict set tile_box $lane [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {expr {double($value) / $dbu}}]
}
set tile_box [lsort -integer -stride 2 -index 0 $tile_box]
if {[dict size $tile_box] != 12} {
  utl::error FLW 931 "Tiles: [dict size $tile_box] tiles found, not 12"
}
