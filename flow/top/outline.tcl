# Top outline from the tile's size

# The tile's height and the two strips set the die height, and the die is twice as wide as it
# is high. Across that width sit the twelve tiles with their channels; the west block takes
# the rest, and must keep at least TOP_WEST_MIN_WIDTH for the ring and reset logic.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set tile_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { set tile_master [$inst getMaster] }
}
if {$tile_master eq ""} { utl::error FLW 920 "Top outline: no tile macro in the netlist" }
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set tiles 12
set margin [expr {round($::env(TOP_MARGIN) * $dbu)}]
set strip [expr {$::env(TOP_STRIP_ROWS) * $row}]

# Tile grid
# The tile's pins sit on its own M5 tracks, so every tile's origin must fall on the top's M5
# grid as well as on the placement grid. We widen the channel to the next pitch of tiles
# that meets both.
set pin_pitch [[$tech findLayer M5] getPitch]
set grid $site
while {$grid % $pin_pitch != 0} { incr grid $site }
set channel_sites $::env(TOP_CHANNEL_SITES)
while {($tile_width + $channel_sites * $site) % $grid != 0} { incr channel_sites }
set channel [expr {$channel_sites * $site}]
set ::env(TOP_CHANNEL_SITES) $channel_sites

set core_height [expr {$tile_height + 2 * $strip}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {(2 * $die_height - 2 * $margin) / $site * $site}]
set die_width [expr {$core_width + 2 * $margin}]
set row_width [expr {$tiles * $tile_width + ($tiles - 1) * $channel}]
set tile_x [expr {($margin + $core_width - $row_width) / $grid * $grid}]
set west [expr {$tile_x - $margin}]
set ::env(TOP_TILE_X) $tile_x

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
if {[microns $channel] > 12.0} {
  utl::error FLW 921 "Top outline: channels of [microns $channel] um are wider than the specification's 12 um"
}
if {[microns $west] < $::env(TOP_WEST_MIN_WIDTH)} {
  utl::error FLW 922 [format "Top outline: west block of %.3f um is under %.1f um" [microns $west] $::env(TOP_WEST_MIN_WIDTH)]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [microns $die_width] [microns $die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [microns $margin] [microns $margin] \
  [microns [expr {$margin + $core_width}]] [microns [expr {$margin + $core_height}]]]
utl::report [format "Top outline: tile %.3f x %.3f um, strips %.3f um, channels %.3f um, west block %.3f um, die %.3f x %.3f um" \
  [microns $tile_width] [microns $tile_height] [microns $strip] [microns $channel] [microns $west] \
  [microns $die_width] [microns $die_height]]
