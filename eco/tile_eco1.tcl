# ECO 1 on the released tile: a full weight of 256
#
# Settings from the environment: ECO1_DB (the tile that the 1.0 sign-off judged), ECO1_NETS
# (the clamp's nets, found by eco1_find_nets.py on that tile's netlist), ECO1_FILL_CELLS,
# ECO1_LAYERS (signal layers, such as M2-M5), ECO1_ROUTE_THREADS and ECO1_OUT.

read_db $::env(ECO1_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO1_OUT)

# The global router follows every edit from here, so that only changed nets are routed again.
set_routing_layers -signal $::env(ECO1_LAYERS)
global_route -start_incremental

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { utl::error FLW 940 "ECO 1: no master $name" }
  return $found
}
proc instance {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} { utl::error FLW 941 "ECO 1: no instance $name" }
  return $found
}
proc pin_net {name pin} {
  set net [[[instance $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error FLW 942 "ECO 1: $name/$pin is not connected" }
  return $net
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { utl::error FLW 943 "ECO 1: net $name exists already" }
  return [odb::dbNet_create $::block $name]
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Nets of every signal pin, to find the nets that the change touches
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }]]
  }
  return $pins
}
set pins_before [net_pins]

# The clamp's nets
set clamp [dict create]
set stream [open $::env(ECO1_NETS)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\w+) (\S+) (\S+)$} $line -> kind net driver]} { dict lappend clamp $kind $net }
}
close $stream
foreach kind {over_where_positive not_negative reset_enable reset_active} {
  if {![dict exists $clamp $kind]} { utl::error FLW 944 "ECO 1: $::env(ECO1_NETS) names no $kind net" }
}

# Of several nets with one function, the one whose driver is nearest the weight register
proc nearest_net {names x y} {
  set best ""
  set gap 1e30
  foreach name $names {
    set net [$::block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $gap} { set gap $distance; set best $net }
    }
  }
  return $best
}
lassign [[instance {u_weight.weight_q\[5\]$_SDFF_PP0_}] getLocation] weight_x weight_y
set over [nearest_net [dict get $clamp over_where_positive] $weight_x $weight_y]
set positive [nearest_net [dict get $clamp not_negative] $weight_x $weight_y]
set reset_enable [nearest_net [dict get $clamp reset_enable] $weight_x $weight_y]
set reset_active [nearest_net [dict get $clamp reset_active] $weight_x $weight_y]
utl::report "ECO 1: overflow [$over getName], not negative [$positive getName], reset [$reset_enable getName] and [$reset_active getName]"

# New cells
set added {}
proc add_cell {master_name name} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  lappend ::added $inst
  return $inst
}

# Full weight register and its data: overflow, not negative and out of reset
set full [add_cell SDFHx2_ASAP7_75t_L {u_weight.weight_full_q$_SDFF_PP0_}]
set full_data [add_cell AND3x1_ASAP7_75t_L eco1_full_gate]
set full_d [new_net eco1_full_d]
set full_n [new_net eco1_full_n]
connect $full_data A $over
connect $full_data B $positive
connect $full_data C $reset_enable
connect $full_data Y $full_d
connect $full D $full_d
connect $full QN $full_n

# Select of the word: a full weight on a live neutral, out of reset
set select [add_cell NOR3x2_ASAP7_75t_L eco1_select_gate]
set select_net [new_net eco1_select]
connect $select A $full_n
connect $select B [pin_net {u_weight.weight_live_q$_SDFF_PP0_} QN]
connect $select C $reset_active
connect $select Y $select_net

# Output bits 13:0 take the word's pT where the weight is full
set words {}
set choices {}
set anchors [dict create]
for {set bit 0} {$bit < 14} {incr bit} {
  set register [instance "u_weight.out_data\\\[$bit\\\]\$_SDFF_PP0_"]
  set word_n [pin_net "u_weight.weight_word_q\\\[$bit\\\]\$_SDFF_PP0_" QN]
  set product [[$register findITerm D] getNet]
  set word [add_cell INVx1_ASAP7_75t_L eco1_word_inverter_$bit]
  lappend words $word
  set word_net [new_net eco1_word_$bit]
  connect $word A $word_n
  connect $word Y $word_net
  set choose [add_cell AO22x1_ASAP7_75t_SL eco1_out_select_$bit]
  lappend choices $choose
  set data [new_net eco1_out_d_$bit]
  connect $choose A1 $select_net
  connect $choose A2 $word_net
  connect $choose B1 $full_n
  connect $choose B2 $product
  connect $choose Y $data
  connect $register D $data
  dict set anchors [$choose getName] $register
}

# Supplies
global_connect

# Placement
# Each new cell goes into the run of fill nearest the instances it connects to. Only the
# fill under it is removed, and the gaps that are left are filled again after.
proc is_fill {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match {FILLER*} $name] || [string match {DECAP*} $name]}
}
proc target {inst} {
  if {[dict exists $::anchors [$inst getName]]} {
    return [[dict get $::anchors [$inst getName]] getLocation]
  }
  set sum_x 0; set sum_y 0; set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    # An input is drawn to its driver alone, an output to its loads
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
      if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
      lassign [$peer getLocation] x y
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
    }
  }
  if {$count == 0} { utl::error FLW 946 "ECO 1: [$inst getName] connects to no placed cell" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_cell {inst} {
  lassign [target $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set cost 1e30
  set fills_by_row [dict create]
  foreach candidate [$::block getInsts] {
    if {![is_fill $candidate]} continue
    lassign [$candidate getLocation] x y
    if {abs($y - $target_y) > 6000 || abs($x - $target_x) > 20000} continue
    dict lappend fills_by_row $y [list $x [expr {$x + [[$candidate getMaster] getWidth]}] $candidate]
  }
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {![dict exists $fills_by_row $row_y]} continue
    set fills [dict get $fills_by_row $row_y]
    set fills [lsort -integer -index 0 $fills]
    set run_start ""; set run_end ""; set members {}
    foreach fill [concat $fills [list {-1 -1 {}}]] {
      lassign $fill x end fill_inst
      if {$run_start ne "" && $x == $run_end} {
        set run_end $end; lappend members $fill_inst; continue
      }
      if {$run_start ne "" && $run_end - $run_start >= $width} {
        set x0 [expr {$target_x - $width / 2}]
        set x0 [expr {max($run_start, min($x0, $run_end - $width))}]
        set x0 [expr {$row_x + (($x0 - $row_x + $::site_width - 1) / $::site_width) * $::site_width}]
        if {$x0 + $width <= $run_end} {
          set here [expr {abs($x0 - $target_x) + abs($row_y - $target_y)}]
          if {$here < $cost} { set cost $here; set best [list $x0 $row_y [$row getOrient] $members] }
        }
      }
      set run_start $x; set run_end $end; set members [list $fill_inst]
    }
  }
  if {$best eq {}} { utl::error FLW 945 "ECO 1: no fill wide enough near [$inst getName]" }
  lassign $best x y orient members
  foreach fill $members {
    lassign [$fill getLocation] fill_x fill_y
    set fill_end [expr {$fill_x + [[$fill getMaster] getWidth]}]
    if {$fill_end > $x && $fill_x < $x + $width} {
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set removed_fill {}
foreach inst [concat [list $full_data] $words $choices [list $full $select]] { place_cell $inst }

# Scan: the new register joins the chain of its nearest scan register, just ahead of it,
# and takes that register's scan enable, whose buffer drives the fewest sinks nearby.
lassign [$full getLocation] full_x full_y

# Clock: the leaf net of the nearest register
set nearest ""
set gap 1e30
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || $inst eq $full || [$clock_pin getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $full_x) + abs($y - $full_y)}]
  if {$distance < $gap} { set gap $distance; set nearest $inst }
}
set clock_net [[$nearest findITerm CLK] getNet]
connect $full CLK $clock_net
utl::report "ECO 1: [$full getName] clocked from [$clock_net getName] ([llength [$clock_net getITerms]] pins), as [$nearest getName]"

set neighbour ""
set gap 1e30
set enables {}
foreach inst [$block getInsts] {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || $inst eq $full || [$se getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $full_x) + abs($y - $full_y)}]
  if {$distance < $gap} { set gap $distance; set neighbour $inst }
  if {$distance < 12000} { dict set enables [[$se getNet] getName] [$se getNet] }
}
set enable ""
set fewest 1e9
dict for {name net} $enables {
  set sinks [llength [$net getITerms]]
  if {$sinks < $fewest} { set fewest $sinks; set enable $net }
}
set chain_in [[$neighbour findITerm SI] getNet]
connect $full SI $chain_in
connect $neighbour SI $full_n
connect $full SE $enable
utl::report "ECO 1: [$full getName] scanned in ahead of [$neighbour getName], from [$chain_in getName]; scan enable [$enable getName] ($fewest pins before)"

set fill_masters [lmap name $::env(ECO1_FILL_CELLS) { if {[$db findMaster $name] eq "NULL"} continue; set name }]
filler_placement -prefix ECO1_FILL_ $fill_masters
global_connect
check_placement -verbose
utl::report "ECO 1: [llength $added] cells added, [llength $removed_fill] fill cells removed under them"

# Nets with new or moved pins
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched $name }
}
set stream [open $out/touched_nets.txt w]
puts $stream [join $touched \n]
close $stream
set stream [open $out/added_cells.txt w]
puts $stream [join [lmap inst $added { list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] }] \n]
close $stream
set stream [open $out/removed_fill.txt w]
puts $stream [join $removed_fill \n]
close $stream

# Routing of the touched nets alone
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
utl::report "ECO 1: [llength $touched] nets with new or moved pins routed again"
lassign [split $::env(ECO1_LAYERS) -] bottom top
set_thread_count $::env(ECO1_ROUTE_THREADS)
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $out/route_drc.rpt -verbose 0
write_db $out/puw_tile.odb
