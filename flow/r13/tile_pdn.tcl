# Release 1.3: tile power grid
# 1.2's grid, its straps placed from the new core's width rather than from 1.0's.

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]

# Rails on M1 and M2, straps on M5 and M6; the supply pins are the M6 straps, which the
# top's M7 grid lands on.
define_pdn_grid -name tile -pins $::env(TILE_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# M5 pairs every 5.4 um, the two nearest the core's middle 2.7 um either side of it, which
# carries the most wires across; and a pair 0.6 um inside each edge, where the rails would
# otherwise run up to 4.5 um to their first strap. A pair is 0.312 um wide.
set pair 0.312
set middle [expr {$core_width / 2.0 - $pair / 2.0}]
set offset [expr {fmod($middle - 2.7, 5.4)}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [format %.3f $offset]
set edge_pitch [expr {$core_width - 2 * 0.6 - $pair}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch [format %.3f $edge_pitch] -offset 0.6
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
utl::report [format "Tile grid 1.3: core width %.3f um, M5 pairs from %.3f um every 5.4 um, edge pairs %.3f um apart" \
  $core_width $offset $edge_pitch]
