# Repeaters of the tiles' scan wires
#
# Placement and repair leave each scan wire between the west edge and a tile as a chain of
# about twenty buffers, one every 20 um, whose own delay is most of the path: 455 ps from
# scan_in[46] to tile 11 (top-route-13). On M6 and M7 a repeater every 120 um is far
# faster, so we take out every buffer of these paths but the port's own and place
# repeaters at even steps along the wire's run, x first and then y, as the router takes it.
# Expects scan_nets from the scan routing script; the caller sources that script again
# afterwards, so that the new nets keep to M6 and M7.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set step $::env(TOP_SCAN_REPEATER_STEP)
set repeater_cell $::env(TOP_SCAN_REPEATER_CELL)

proc path_buffers {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} { lappend found $inst }
    }
  }
  return $found
}

# Buffers between the port's own and the tile
set removed {}
for {set chain 0} {$chain < 48} {incr chain} {
  set buffers [path_buffers [scan_path_nets [[$block findBTerm "scan_in\[$chain\]"] getNet]]]
  foreach inst [lrange $buffers 1 end] { lappend removed [$inst getName] }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set buffers [path_buffers [scan_path_nets [$iterm getNet]]]
    foreach buffer [lrange $buffers 0 end-1] { lappend removed [$buffer getName] }
  }
}
if {[llength $removed]} { remove_buffers {*}$removed }

# Repeaters on each wire that now runs from a port's buffer to a tile's scan pin
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y]
}
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "scan_en"} continue
    set net [$iterm getNet]
    set ends [$net getITerms]
    if {[llength $ends] != 2} { utl::error FLW 950 "Scan repeaters: [$net getName] has [llength $ends] pins" }
    foreach end $ends {
      if {[$end isOutputSignal]} { set driver $end } else { set load $end }
    }
    lassign [pin_location $driver] dx dy
    lassign [pin_location $load] lx ly
    set run_x [expr {abs($lx - $dx) / double($dbu)}]
    set length [expr {$run_x + abs($ly - $dy) / double($dbu)}]
    set count [expr {int(ceil($length / $step)) - 1}]
    set current [get_nets [$net getName]]
    for {set k 1} {$k <= $count} {incr k} {
      set along [expr {$length * $k / ($count + 1)}]
      if {$along <= $run_x} {
        set x [expr {$dx / double($dbu) + ($lx > $dx ? $along : -$along)}]
        set y [expr {$dy / double($dbu)}]
      } else {
        set x [expr {$lx / double($dbu)}]
        set rise [expr {$along - $run_x}]
        set y [expr {$dy / double($dbu) + ($ly > $dy ? $rise : -$rise)}]
      }
      set repeater [insert_buffer -buffer_cell $repeater_cell -net $current -location [list $x $y] \
        -buffer_name scan_repeater -net_name scan_wire]
      set current [get_nets -of_objects [get_pins [get_full_name $repeater]/Y]]
      incr added
    }
  }
}
utl::report "Scan repeaters: [llength $removed] chain buffers taken out, $added repeaters every $step um or less"
