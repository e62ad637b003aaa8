# Spare cells of release 1.4, after global placement
# Each cluster of the plan in spares.tsv goes beside the cells that it would serve: the
# centroid of its anchor's cells, inside the anchor's region at the top. Gate inputs are tied
# low by the cluster's own tie cell, and outputs are left open. Gates and ties are dont_touch;
# the flop is not, since a dont_touch flop stops the tree builder. The flop takes its clock
# from the logic it serves (below the root gate in the tile), its enable from scan_en's net at
# its neighbour, and joins the chain ahead of its nearest scan flop of the same clock.

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

proc spare_plan {level} {
  set kinds [dict create]
  set clusters {}
  set text [open $::env(PUW_ROOT)/flow/r14/spares.tsv]
  while {[gets $text line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      kind { dict lappend kinds [lindex $fields 1] [list [lindex $fields 2] [lindex $fields 3]] }
      cluster {
        if {[lindex $fields 1] eq $level} { lappend clusters [lrange $fields 2 4] }
      }
    }
  }
  close $text
  return [list $kinds $clusters]
}

proc spare_plain {inst} { return [string map {\\ ""} [$inst getName]] }

# Clock net that drives a flop's clock through at most three gates, traced to its port
proc spare_clock_port {net} {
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

# The tile's root clock gate output
proc spare_root_clock {} {
  foreach iterm [[[$::spare_block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [[$inst findITerm GCLK] getNet] }
  }
  utl::error FLW 970 "Spares: no root clock gate on the clock port"
}

proc spare_net {name} {
  set net [odb::dbNet_create $::spare_block $name]
  if {$net eq "NULL"} { utl::error FLW 971 "Spares: net $name exists already" }
  return $net
}

lassign [spare_plan $::env(DESIGN_NAME)] spare_kinds spare_clusters
if {![llength $spare_clusters]} { utl::error FLW 972 "Spares: no cluster for $::env(DESIGN_NAME)" }

# Scan flops with their place and clock port
set spare_flops {}
foreach inst [$::spare_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend spare_flops [list $inst $x $y [spare_clock_port [[$inst findITerm CLK] getNet]]]
}

set spare_area 0.0
set spare_count 0
foreach cluster $spare_clusters {
  lassign $cluster name kind anchor
  set prefix spare_$name

  # Anchor: its cells' centroid, its region and its clock
  set xs 0.0
  set ys 0.0
  set members 0
  set groups [dict create]
  set clocks [dict create]
  foreach inst [$::spare_block getInsts] {
    if {![regexp $anchor [spare_plain $inst]]} continue
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    incr members
    set group [$inst getGroup]
    if {$group ne "NULL"} { dict incr groups [$group getName] }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      dict incr clocks [[$clock getNet] getName]
    }
  }
  if {!$members} { utl::error FLW 973 "Spares: anchor of $name matches no cell" }
  set x [expr {round($xs / $members)}]
  set y [expr {round($ys / $members)}]
  set group "NULL"
  if {[dict size $groups]} {
    set group_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
    set group [$::spare_block findGroup $group_name]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set margin [expr {2 * $::spare_dbu}]
    set x [expr {max([$box xMin] + $margin, min($x, [$box xMax] - $margin))}]
    set y [expr {max([$box yMin] + $margin, min($y, [$box yMax] - $margin))}]
  }
  if {$::env(DESIGN_NAME) eq "puw_tile"} {
    set clock_net [spare_root_clock]
  } elseif {[dict size $clocks]} {
    set clock_net [$::spare_block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]]
  } else {
    utl::error FLW 974 "Spares: anchor of $name holds no scan flop"
  }
  set clock_port [spare_clock_port $clock_net]

  # Cells in a compact block around the anchor; detailed placement legalizes them
  set low [spare_net ${prefix}_low]
  set cells {}
  foreach entry [dict get $spare_kinds $kind] {
    lassign $entry cell count
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 975 "Spares: no master $cell" }
    for {set index 0} {$index < $count} {incr index} { lappend cells $master }
  }
  set column 0
  set row 0
  set width_limit [expr {3 * $::spare_dbu}]
  foreach master $cells {
    set type [string tolower [lindex [split [$master getName] _] 0]]
    set index 0
    while {[$::spare_block findInst ${prefix}_${type}_$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $::spare_block $master ${prefix}_${type}_$index]
    if {$column > $width_limit} {
      set column 0
      incr row
    }
    $inst setLocation [expr {$x + $column}] [expr {$y + $row * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    set column [expr {$column + [$master getWidth]}]
    if {$group ne "NULL"} { $group addInst $inst }
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($::spare_dbu * $::spare_dbu)}]
    incr spare_count

    if {[string match TIELO* [$master getName]]} {
      [$inst findITerm L] connect $low
      $inst setDoNotTouch 1
      continue
    }
    if {[string match TIEHI* [$master getName]]} {
      $inst setDoNotTouch 1
      continue
    }
    if {[string match SDFH* [$master getName]]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      set flop $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1

  # The flop joins the chain ahead of the nearest scan flop on the same clock port, on the
  # net that fed that flop's scan input. A link can pass through buffers that placement
  # added, so the net feeding SI is taken rather than the previous flop's output.
  set nearest ""
  set best -1
  foreach entry $spare_flops {
    lassign $entry other ox oy port
    if {$port ne $clock_port} continue
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} { utl::error FLW 976 "Spares: no scan flop on $clock_port near $name" }
  [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
  set scan_input [$nearest findITerm SI]
  set link [$scan_input getNet]
  set next_net [spare_net ${prefix}_scan]
  $scan_input disconnect
  $scan_input connect $next_net
  [$flop findITerm SI] connect $link
  [$flop findITerm QN] connect $next_net
  lappend spare_flops [list $flop $x $y $clock_port]
  utl::report [format "Spare cluster %s: %d cells (%s) at %.1f %.1f um, clock %s, chain ahead of %s" \
    $name [llength $cells] $kind [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}] \
    [$clock_net getName] [spare_plain $nearest]]
}
utl::report [format "Spares: %d cells, %.2f um2, in %d clusters" $spare_count $spare_area [llength $spare_clusters]]
global_connect
