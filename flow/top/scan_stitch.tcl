# First global placement, then the top's scan chains by location and the pins

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Clock of each scan flop
# A flop's clock comes from a port, directly or through one of the strip's clock gates.
set block [ord::get_db_block]
proc clock_source {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set net [[[$driver getInst] findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}
set compute {}
set ring {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  switch [clock_source [[$inst findITerm CLK] getNet]] {
    clk { lappend compute [list $x $y $inst] }
    ring_clk { lappend ring [list $x $y $inst] }
    default { utl::error FLW 950 "Scan chains: no clock port found for [$inst getName]" }
  }
}

# Chain order
# Chains 48 to 50 take the compute flops in three columns from west to east, chain 51 the
# ring flops of the west block. Each runs east along the south half of its column and back
# west along the north half, so that both of its ends face the west edge. A chain never
# ends on a synchronizer's first stage, which would hand a foreign value to scan_out.
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
proc loop_order {flops middle} {
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} { lappend south $flop } else { lappend north $flop }
  }
  set order [concat [lsort -integer -index 0 $south] [lsort -integer -decreasing -index 0 $north]]
  set order [lmap entry $order {lindex $entry 2}]
  set last [lindex $order end]
  if {[string match {*stage1*} [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

set chains [dict create]
set compute [lsort -integer -index 0 $compute]
set length [expr {([llength $compute] + 2) / 3}]
for {set column 0} {$column < 3} {incr column} {
  set flops [lrange $compute [expr {$column * $length}] [expr {($column + 1) * $length - 1}]]
  dict set chains [expr {48 + $column}] [loop_order $flops $middle]
}
dict set chains 51 [loop_order $ring $middle]

# Stitching
dict for {chain order} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }

  # scan_out was tied low in the RTL: drop the tie and its buffer, and hand the port to the
  # chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  while {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set readers 0
    set driver ""
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr readers } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$readers || $driver eq ""} break
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $next
  }
  $port connect $net
  utl::report "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

source $::env(PUW_ROOT)/flow/top/pins.tcl
source $::env(TOP_SCAN_ROUTING)
