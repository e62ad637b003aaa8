# Tile power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The tile's supply pins are the M6 straps, which the top's M7 grid lands on.
define_pdn_grid -name tile -pins $::env(TILE_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# Each M5 strap takes via stacks down to every M2 rail, which close M4 tracks across it.
# The middle of the tile carries the most wires across, so we keep the straps 2.7 um
# either side of the middle rather than on it, and add a pair at each edge, where the rails
# would otherwise run 4.5 um to their first strap.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.5
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 35.1 -offset 0.6
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
