# Tile pins by side

# Candidates, clock, wake, reset and scan face the lane strip on the south edge; results
# and the calibration bus face the north strip.
proc place_tile_pins {} {
  set south [lmap port [get_ports $::env(TILE_SOUTH_PINS)] {get_full_name $port}]
  set north [lmap port [get_ports $::env(TILE_NORTH_PINS)] {get_full_name $port}]
  set_io_pin_constraint -region bottom:* -pin_names $south
  set_io_pin_constraint -region top:* -pin_names $north
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $::env(TILE_PIN_CORNER_KEEPOUT) -min_distance 0.096
}

if {$::env(TILE_KEEP_DEF) ne ""} {
  source $::env(PUW_ROOT)/flow/tile/keep_pins.tcl
  keep_pins $::env(TILE_KEEP_DEF)
} else {
  place_tile_pins
}
