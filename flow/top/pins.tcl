# Top pins by edge

# Each lane's candidates enter the south edge under its own tile, and its weighted neutrals
# leave the north edge above it. The other pins are on the west edge.
source $::env(PUW_ROOT)/flow/top/tiles.tcl

# A later release keeps the released top's pins, shape for shape.
if {$::env(TOP_KEEP_DEF) ne ""} {
  source $::env(PUW_ROOT)/flow/tile/keep_pins.tcl
  keep_pins $::env(TOP_KEEP_DEF)
  return
}

set core [$block getCoreArea]
set strip_top [expr {double([$core yMin]) / $dbu + $::env(TOP_STRIP_ROWS) * 0.27}]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return $names
}

dict for {lane box} $tile_box {
  lassign $box x0 y0 x1 y1
  set low [expr {48 * $lane}]
  set south [list "cand_start\[$lane\]" "cand_neu_valid\[$lane\]" "cand_chg_valid\[$lane\]" \
    "cand_region\[[expr {2 * $lane}]\]" "cand_region\[[expr {2 * $lane + 1}]\]"]
  set north [list "out_start\[$lane\]" "out_valid\[$lane\]"]
  for {set bit $low} {$bit < $low + 48} {incr bit} {
    lappend south "cand_neu_data\[$bit\]" "cand_chg_data\[$bit\]"
    lappend north "out_data\[$bit\]"
  }
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x0 $x1] -pin_names [port_names $south]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $x0 $x1] -pin_names [port_names $north]
}

# West edge from south to north: the clock and scan enable level with the south strip, then
# the tiles' scan chains, then the top's own chains, the resets and the ring.
set tile_chains {}
for {set chain 0} {$chain < 48} {incr chain} { lappend tile_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
set tile_chains_top [expr {$strip_top + 40.0}]
set_io_pin_constraint -region [format "left:0-%.3f" $strip_top] -pin_names [port_names {clk scan_en}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $strip_top $tile_chains_top] -pin_names [port_names $tile_chains]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $tile_chains_top $die_top] \
  -pin_names [port_names {rst_n ring_* scan_in[48] scan_in[49] scan_in[50] scan_in[51] scan_out[48] scan_out[49] scan_out[50] scan_out[51]}]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 0.096
