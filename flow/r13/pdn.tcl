# Release 1.3: power grid of both levels
# The tile's grid is placed from its own core; the top's grid script is 1.2's, which finds
# its outline and tiles by query (post_pdn.tcl then takes out the narrow M7 pieces).
switch $::env(DESIGN_NAME) {
  puw_tile { source $::env(PUW_ROOT)/flow/r13/tile_pdn.tcl }
  puw_top { source $::env(PUW_ROOT)/flow/top/pdn.tcl }
  default { utl::error FLW 961 "Release 1.3 power grid: no grid for $::env(DESIGN_NAME)" }
}
