# Nets that the hold repair on the global routes leaves alone

# Paths from the tiles' outputs into the collectors and the bus stages meet hold by 38 ps on
# the global routes and by 55 ps at sign-off, but their launch comes early by the tiles' own
# tree, and the repair padded about 1,900 of them for that skew alone (hold-read-1). Their
# first two nets are held here: the tile's output net and the net behind the one gate that
# each output passes. The tiles' scan outputs keep their own treatment.
set grt_hold_held_nets {}
foreach tile [get_cells -filter "ref_name == puw_tile" *] {
  foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
    if {[string match "scan_out*" [get_property $pin lib_pin_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    lappend grt_hold_held_nets $net
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|puw_tile)} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend grt_hold_held_nets [get_nets -of_objects $output]
      }
    }
  }
}
set grt_hold_held_nets [lsort -unique $grt_hold_held_nets]
set_dont_touch $grt_hold_held_nets
utl::report "Global route hold repair: [llength $grt_hold_held_nets] nets behind the tiles' outputs held"
