# Release 1.3: pins of both levels in 1.2's order, spaced afresh in the new outline
# One footprint step serves both levels, since the make that lays out 1.3 passes it to each.
switch $::env(DESIGN_NAME) {
  puw_tile { source $::env(PUW_ROOT)/flow/r13/tile_pins.tcl }
  puw_top { source $::env(PUW_ROOT)/flow/r13/top_floorplan.tcl }
  default { utl::error FLW 960 "Release 1.3 footprint: no step for $::env(DESIGN_NAME)" }
}
