# Release 1.3: tile pins
# Each edge keeps 1.2's pins in 1.2's order, spaced evenly between the corner keep-outs.
source $::env(PUW_ROOT)/flow/tile/respace_pins.tcl
set released [released_pins $::env(TILE_PIN_ORDER_DEF)]
lassign [dict get $released die] ox0 oy0 ox1 oy1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax] - [[$block getDieArea] xMin]) / $dbu}]
set keepout $::env(TILE_PIN_CORNER_KEEPOUT)
set stretches {}
foreach edge {south north} {
  lappend stretches [list $edge $ox0 $ox1 $keepout [expr {$width - $keepout}]]
}
respace_pins $::env(TILE_PIN_ORDER_DEF) $stretches 0.096
