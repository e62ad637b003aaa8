# Metal-only change on a routed tile, routed incrementally

read_db $::env(METAL_DB)
set block [ord::get_db_block]
set out $::env(METAL_OUT)

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

proc cell_places {block} {
  lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }
}

proc write_list {path names} {
  set stream [open $path w]
  if {[llength $names]} { puts $stream [join $names \n] }
  close $stream
}

set pins_before [net_pins $block]
set places_before [cell_places $block]

# Connection edits inside an incremental session
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(METAL_CHANGE)

set touched {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched $name }
}
if {![llength $touched]} { utl::error FLW 980 "Metal change: the edits touched no net" }
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
write_list $out/touched_nets.txt $touched
utl::report "Metal change: [llength $touched] nets with new pins: [join $touched {, }]"

global_route -end_incremental

# Detailed route
# The thread count is fixed because the router's result depends on it.
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $out/route_drc.rpt -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $out/antennas.log

# No cell may be added, removed, resized or moved, fill and taps included.
if {[cell_places $block] ne $places_before} {
  utl::error FLW 981 "Metal change: the cells or their places changed"
}
utl::report "Metal change: [llength $places_before] cells, all in their places"

write_db $out/6_1_fill.odb
