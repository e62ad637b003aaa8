# Release 1.3: tiles in one row, then the pins in 1.2's order

# Tiles go west to east in lane order from the position that the outline worked out, their
# south edges on the first row above the south strip, as in 1.2's floorplan step.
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

# Stretches
# A lane's south and north pins stay within its own tile's span, spaced evenly. On the west
# edge the clock and scan enable stay level with the south strip, the tiles' chains in the
# 40 um above it, and the other pins above those, as 1.2's pin step placed them; there each
# pin keeps its place within its stretch, since the ring's pins stand together at the top
# of the edge, beside the ring node (evenly spaced, ring_clk moved from 220 to 78 um and
# the ring clock's arrival rose by 30 ps, r13-top-1).
source $::env(PUW_ROOT)/flow/top/tiles.tcl
source $::env(PUW_ROOT)/flow/tile/respace_pins.tcl
set released [released_pins $::env(TOP_PIN_ORDER_DEF)]
lassign [dict get $released die] ox0 oy0 ox1 oy1
set old_tiles [dict get $released tiles]
if {[dict size $old_tiles] != 12} { utl::error FLW 962 "Top pins 1.3: [dict size $old_tiles] tiles in $::env(TOP_PIN_ORDER_DEF)" }
set stretches {}
for {set lane 0} {$lane < 12} {incr lane} {
  set old_low [lindex [dict get $old_tiles $lane] 0]
  set old_high [expr {$lane < 11 ? [lindex [dict get $old_tiles [expr {$lane + 1}]] 0] - 0.001 : $ox1}]
  lassign [dict get $tile_box $lane] x0 -> x1
  foreach edge {south north} { lappend stretches [list $edge $old_low $old_high $x0 $x1] }
}
set old_strip [lindex [dict get $old_tiles 0] 1]
set new_strip [lindex [dict get $tile_box 0] 1]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
lappend stretches [list west $oy0 $old_strip $oy0 $new_strip kept]
lappend stretches [list west $old_strip [expr {$old_strip + 40.0}] $new_strip [expr {$new_strip + 40.0}] kept]
lappend stretches [list west [expr {$old_strip + 40.0}] $oy1 [expr {$new_strip + 40.0}] $die_top kept]
respace_pins $::env(TOP_PIN_ORDER_DEF) $stretches 0.096
