# Tile outline from the netlist's cell area

# Flops count at the area of their scan twins, which replace them right after the floorplan,
# and every row gets its end caps and a tap every 25 um.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The clock tree, the hold buffers and timing repair add to the cells before the tile is
# routed; TILE_AREA_GROWTH is that growth as the first routed tile measured it (runs, record
# tile-route-1), so that the routed tile, not the netlist, meets the utilization.
set cell_area [expr {$cell_area * $::env(TILE_AREA_GROWTH)}]

set site_width 0.054
set row_height 0.27
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set aspect $::env(TILE_ASPECT_RATIO)

set width [expr {sqrt($cell_area / $utilization / $aspect)}]
set taps_per_row [expr {2 + int($width / 25)}]
set rows [expr {int(ceil($cell_area / $utilization / $width / $row_height))}]
set tap_area [expr {$rows * $taps_per_row * $tap_width * $row_height}]
set core_area [expr {($cell_area + $tap_area) / $utilization}]
set sites [expr {int(ceil(sqrt($core_area / $aspect) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]

set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# Kept outline
# A later release keeps the released tile's die, whatever its own cells would size, and
# the core inside it at the same margins.
if {$::env(TILE_KEEP_DEF) ne ""} {
  set file [open $::env(TILE_KEEP_DEF)]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units] ||
      ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height]} {
    utl::error FLW 913 "Kept outline: no units or die area in $::env(TILE_KEEP_DEF)"
  }
  set die_width [expr {double($width) / $units}]
  set die_height [expr {double($height) / $units}]
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  utl::report [format "Kept outline: die of %s, %.1f um2 of cells with scan and growth" $::env(TILE_KEEP_DEF) $cell_area]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::report [format "Tile outline: cells %.1f um2 with scan and growth, taps %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $tap_area $core_width $core_height $die_width $die_height]
