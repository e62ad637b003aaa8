# Strips, west block and wake registers

source $::env(PUW_ROOT)/flow/top/tiles.tcl
set core [$block getCoreArea]
set row [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set channel [expr {round(([lindex [dict get $tile_box 1] 0] - [lindex [dict get $tile_box 0] 2]) * $dbu)}]
set halo [expr {$channel / 2 / $site * $site}]

set ::dbu $dbu
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# Regions
# The placer closes a region that holds cells to all other cells, so the regions leave free
# bands for the gates between registers and for the buffers of repair and of the tree: the
# rows along the die's south and north edges, where the clock trunk and the port buffers go,
# and the east third of the west block. The south strip is cut into one column for each
# lane next to its tile. The north strip holds a band of collectors, one for each lane,
# above the tiles and a band of calibration stages, one for each pair of tiles, above that.
set free_rows 12
proc add_region {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  return [odb::dbGroup_create $region $name]
}

set regions [dict create]
set tile_bottom [to_dbu [lindex [dict get $tile_box 0] 1]]
set tile_top [to_dbu [lindex [dict get $tile_box 0] 3]]
set south_bottom [expr {[$core yMin] + $free_rows * $row}]
set north_top [expr {[$core yMax] - $free_rows * $row}]
set band [expr {$tile_top + ($north_top - $tile_top) / 2 / $row * $row}]
set west_edge [expr {[to_dbu [lindex [dict get $tile_box 0] 0]] - $halo}]
set west_fence [expr {[$core xMin] + ($west_edge - [$core xMin]) * 2 / 3 / $site * $site}]

dict set regions west [add_region west [$core xMin] [$core yMin] $west_fence [$core yMax]]
dict for {lane box} $tile_box {
  set x0 [expr {[to_dbu [lindex $box 0]] - $halo}]
  set x1 [expr {min([to_dbu [lindex $box 2]] + $halo, [$core xMax])}]
  dict set regions strip$lane [add_region strip_$lane $x0 $south_bottom $x1 $tile_bottom]
  dict set regions collector$lane [add_region collector_$lane $x0 $tile_top $x1 $band]
  if {$lane % 2 == 0} {
    set pair_x0 $x0
  } else {
    dict set regions cal[expr {$lane / 2}] [add_region cal_stage_[expr {$lane / 2}] $pair_x0 $band $x1 $north_top]
  }
}

# Members by instance name
# Only registers, clock gates and named cells keep their module's name after synthesis; the
# gates between them follow their connections.
set members [dict create]
set wake {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_lane\[(\d+)\]\.u_strip\.wake_q} $name -> lane]} {
    lappend wake [list $lane $inst]
  } elseif {[regexp {^lane_rst_n_q\[(\d+)\]} $name -> lane]} {
    lappend wake [list $lane $inst]
  } elseif {[regexp {^u_cal_bus\.u_stage\[(\d+)\]\.u_core\.wake_q\[(\d+)\]} $name -> stage half]} {
    lappend wake [list [expr {2 * $stage + $half}] $inst]
  } elseif {[regexp {^u_lane\[(\d+)\]\.u_strip\.} $name -> lane]} {
    dict lappend members strip$lane $inst
  } elseif {[regexp {^u_lane\[(\d+)\]\.u_collector\.} $name -> lane]} {
    dict lappend members collector$lane $inst
  } elseif {[regexp {^u_cal_bus\.u_stage\[(\d+)\]\.} $name -> stage]} {
    dict lappend members cal$stage $inst
  } elseif {[regexp {^(u_ring_node|u_bridge_ring|u_bridge_compute|u_reset_sync|u_ring_reset_sync|u_cal_bus|tree_rst_n_q|bridge_rst_n_q|ring_tree_rst_n_q)} $name]} {
    dict lappend members west $inst
  }
}
dict for {key group} $regions {
  if {![dict exists $members $key]} { utl::error FLW 940 "Fences: no cells for region $key" }
  foreach inst [dict get $members $key] { $group addInst $inst }
}
utl::report "Fences: [dict size $regions] regions, [tcl::mathop::+ {*}[lmap {key insts} $members {llength $insts}]] cells in them"

# Wake registers at each tile's clock pin
# The three terms of a tile's root clock gate (wake_lane, wake_cal and the lane reset) get
# the period less the tile's insertion delay, so we fix their registers side by side in the
# strip's top row, centred under the tile's clock pin.
if {[llength $wake] != 36} { utl::error FLW 941 "Fences: [llength $wake] wake registers, not 36" }

# A wake register holds the complement of its term, so the gate that drives the tile's pin
# from it stands beside it too. So does the gate at its D pin: wake_cal holds itself until
# the answer comes, and that loop would otherwise run to the north strip and back.
proc drives_tile {inst tile} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $tile} { return 1 }
    }
  }
  return 0
}
set by_lane [dict create]
set taken [dict create]
foreach entry $wake {
  lassign $entry lane inst
  set tile [dict get $tile_inst $lane]
  set cells [list $inst]
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set gate [$load getInst]
    if {$gate ne $inst && [$load isInputSignal] && [drives_tile $gate $tile]} { lappend cells $gate }
  }
  foreach source [[[$inst findITerm D] getNet] getITerms] {
    set gate [$source getInst]
    if {[$source isOutputSignal] && ![[$gate getMaster] isSequential]} { lappend cells $gate }
  }
  foreach cell $cells {
    if {[dict exists $taken $cell]} continue
    dict set taken $cell 1
    dict lappend by_lane $lane $cell
  }
}
dict for {lane insts} $by_lane {
  set pin [[dict get $tile_inst $lane] findITerm clk]
  set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
  set width 0
  foreach inst $insts { incr width [[$inst getMaster] getWidth] }
  set x [expr {($pin_x - $width / 2 - [$core xMin]) / $site * $site + [$core xMin]}]

  # The highest row under the tile that spans the registers' place
  set wake_y ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMax] <= $tile_bottom && [$box xMin] <= $x && [$box xMax] >= $x + $width
        && ($wake_y eq "" || [$box yMin] > $wake_y)} {
      set wake_y [$box yMin]
      set orient [$candidate getOrient]
    }
  }
  if {$wake_y eq ""} { utl::error FLW 942 "Fences: no row under tile $lane for its wake registers" }

  # Step east past the taps of that row
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {![$other isFixed] || [dict exists $taken $other]} continue
      set box [$other getBBox]
      if {[$box yMin] == $wake_y && [$box xMin] < $x + $width && [$box xMax] > $x} {
        set x [$box xMax]
        set moved 1
      }
    }
  }

  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $wake_y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}
utl::report "Fences: [llength $wake] wake registers and [expr {[dict size $taken] - [llength $wake]}] of their gates fixed at the tiles' clock pins"
