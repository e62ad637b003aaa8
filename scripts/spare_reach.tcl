# Slack around the spare clusters' anchors, and how far a spare gate can reach on it

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "spare reach: $name is not set"
  exit 1
}

proc fail {text} {
  puts stderr "spare reach: $text"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} { fail "no file $path" }
  return $path
}

set level [setting SPARE_LEVEL puw_tile]
set spef [need_file [setting SPARE_SPEF]]
sta::set_thread_count [setting SPARE_THREADS 2]

# Design at both corners, as the ECO stage loads it
define_corners slow fast
foreach library [setting SPARE_SLOW_LIBS] { read_liberty -corner slow [need_file $library] }
foreach library [setting SPARE_FAST_LIBS] { read_liberty -corner fast [need_file $library] }
foreach lef [setting SPARE_LEFS] { read_lef [need_file $lef] }
read_def [need_file [setting SPARE_DEF]]

# The SDC finds the port reference on the routed tree, so the parasitics come first and are
# read again after it, when its set_load lines reach the nets.
proc annotate {} {
  foreach corner {slow fast} { read_spef -corner $corner $::spef }
}
annotate
set ::clock_tree_built 1
read_sdc [need_file [setting SPARE_SDC]]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
annotate

# Clusters of this level from the plan, and the broad regions measured beside them
set clusters {}
set stream [open [need_file [setting SPARE_PLAN]]]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "cluster" && [lindex $fields 1] eq $level} {
    lappend clusters [lrange $fields 2 4]
  }
}
close $stream
if {![llength $clusters]} { fail "the plan has no cluster for $level" }
set regions {}
if {$level eq "puw_tile"} {
  set regions {
    grid {^u_grid\.}
    store_data {^u_store\.g_bank\[\d\]\.g_slot\[\d+\]\.(neu|chg)_data_q}
  }
}

# Registers and clock gates by plain name
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] $cell }
set cells {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[dict exists $registers $name]} {
    lappend cells [list [string map {\\ ""} $name] register $cell]
  } elseif {[string match ICG* [get_property $cell ref_name]]} {
    lappend cells [list [string map {\\ ""} $name] gate $cell]
  }
}

# Timing ends of a group, the data pin of each register and the enable of each clock gate
# (scan inputs left out), and the clock pins that launch from it
proc group_pins {pattern} {
  set ends {}
  set launches {}
  set counts [dict create register 0 gate 0]
  foreach entry $::cells {
    lassign $entry name kind cell
    if {![regexp $pattern $name]} continue
    dict incr counts $kind
    if {$kind eq "register"} {
      lappend ends {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
      lappend launches {*}[get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      lappend ends {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    }
  }
  return [list $ends $launches [dict get $counts register] [dict get $counts gate]]
}

# Worst path at one corner into the ends, or from the launches to any end but a scan input or
# output
proc worst {side corner ends launches} {
  if {[llength $ends]} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack -to $ends]
  } else {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -sort_by_slack -from $launches]
  }
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp {/(SI|SE)$} $end] || [string match scan_out* $end]} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { fail "no slack at $corner for $end" }
    return [list $slack [get_full_name [get_property $path startpoint]] $end]
  }
  if {[llength $ends]} { fail "no timed path into [get_full_name [lindex $ends 0]] and its group at $corner" }
  return [list none - -]
}

proc measure {label pattern} {
  lassign [group_pins $pattern] ends launches registers gates
  if {![llength $ends] || ![llength $launches]} { fail "$label matches no register" }
  utl::report "Spare reach: $label, [llength $ends] ends and [llength $launches] launches"
  set row [list $label $registers $gates]
  lappend row [worst max slow $ends {}] [worst max slow {} $launches]
  lappend row [worst min fast $ends {}] [worst min fast {} $launches]
  return $row
}

set rows {}
utl::report "Spare reach: [llength $cells] registers and clock gates, [llength $clusters] clusters"
foreach cluster $clusters {
  lassign $cluster name kind pattern
  lappend rows [concat [list $kind] [measure $name $pattern]]
}
foreach {name pattern} $regions { lappend rows [concat [list region] [measure $name $pattern]] }
set whole_setup [worst_slack -max -corner slow]
set whole_hold [worst_slack -min -corner fast]

# Spare gates and a minimum-width wire at SS
# Each test stage is a new flop on an existing clock net, an INVx1 that shapes the slew, the
# gate under test and one AO22x1 input at the far end of a straight wire. Wire parasitics are
# estimated per layer from the kit's layer RC, which replaces the extraction, so this comes
# after every slack above. The cost of a length is what it adds from the gate's input to the
# far gate's output, slope at that gate included.
source [need_file [setting SPARE_LAYER_RC]]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set base_x [expr {[$core xMin] + 2 * $micron}]
set base_y [expr {[$core yMin] + 20 * $micron}]
set clock_net [[[sta::sta_to_db_inst [lindex [all_registers -cells] 0]] findITerm CLK] getNet]

proc test_cell {master name x y} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { fail "no master $master" }
  set inst [odb::dbInst_create $::block $found $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc test_net {name} { odb::dbNet_create $::block $name }

set high [test_net spare_test_high]
set low [test_net spare_test_low]
[[test_cell TIEHIx1_ASAP7_75t_R spare_test_tiehi $base_x $base_y] findITerm H] connect $high
[[test_cell TIELOx1_ASAP7_75t_R spare_test_tielo $base_x $base_y] findITerm L] connect $low

# Gate under test: master, input pin, and the level of each other input that passes it
set gates {
  INVx1 A {}
  NAND2x1 A {B high}
  AO22x1 A1 {A2 high B1 low B2 low}
}
set lengths {0 10 20 50}
set column 0
foreach {gate input others} $gates {
  foreach length $lengths {
    set label ${gate}_$length
    set x [expr {$base_x + $column * 3 * $micron}]
    incr column
    set flop [test_cell SDFHx1_ASAP7_75t_R spare_test_${label}_flop $x $base_y]
    foreach pin {D SI SE} { [$flop findITerm $pin] connect $low }
    [$flop findITerm CLK] connect $clock_net
    set launch [test_net spare_test_${label}_launch]
    [$flop findITerm QN] connect $launch
    set shaper [test_cell INVx1_ASAP7_75t_R spare_test_${label}_shaper $x $base_y]
    [$shaper findITerm A] connect $launch
    set shaped [test_net spare_test_${label}_shaped]
    [$shaper findITerm Y] connect $shaped
    set under [test_cell ${gate}_ASAP7_75t_R spare_test_${label}_gate $x $base_y]
    [$under findITerm $input] connect $shaped
    foreach {pin tie} $others { [$under findITerm $pin] connect [set $tie] }
    set wire [test_net spare_test_${label}_wire]
    [$under findITerm Y] connect $wire
    set far [test_cell AO22x1_ASAP7_75t_R spare_test_${label}_load $x [expr {$base_y + $length * $micron}]]
    [$far findITerm A1] connect $wire
    [$far findITerm A2] connect $high
    [$far findITerm B1] connect $low
    [$far findITerm B2] connect $low
  }
}

# Arrivals of the late, slow corner from the gate's input, for each edge at the far gate's output
proc stage_delay {label input output} {
  set from [get_pins spare_test_${label}_gate/$input]
  set to [get_pins $output]
  set sense [get_property [lindex [get_timing_edges -from $from -to [get_pins spare_test_${label}_gate/Y]] 0] sense]
  set worst 0.0
  foreach edge {rise fall} {
    set source $edge
    if {$sense eq "negative_unate"} { set source [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set arrival [get_property $to arrival_max_$edge]
    set start [get_property $from arrival_max_$source]
    if {![string is double -strict $arrival] || ![string is double -strict $start]} { fail "no arrival on the $label stage" }
    set worst [expr {max($worst, $arrival - $start)}]
  }
  return $worst
}

set wire_rows {}
set per_micron [dict create]
foreach layer {M2 M3 M4 M5} {
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  foreach {gate input others} $gates {
    set base [stage_delay ${gate}_0 $input spare_test_${gate}_0_load/Y]
    if {$layer eq "M2"} {
      dict set gate_delay $gate [stage_delay ${gate}_0 $input spare_test_${gate}_0_gate/Y]
    }
    set row [list $layer $gate]
    foreach length [lrange $lengths 1 end] {
      set slope [expr {([stage_delay ${gate}_$length $input spare_test_${gate}_${length}_load/Y] - $base) / $length}]
      lappend row $slope
      dict set per_micron $gate $layer $length $slope
    }
    lappend wire_rows $row
  }
}

# Reach: the length that the slack into the anchor pays for after the gate, at the slowest
# layer's cost per micron over the reference length
set reference [setting SPARE_REFERENCE_UM 20]
if {$reference ni [lrange $lengths 1 end]} { fail "SPARE_REFERENCE_UM must be one of [lrange $lengths 1 end]" }
set kind_gates {word AO22x1 logic NAND2x1}
proc slowest {gate} {
  set worst 0.0
  foreach layer {M2 M3 M4 M5} { set worst [expr {max($worst, [dict get $::per_micron $gate $layer $::reference])}] }
  return $worst
}

# Result
set result [open [setting SPARE_RESULT] w]
puts $result "spare_reach (scripts/spare_reach.tcl) level=$level def=[setting SPARE_DEF] spef=$spef sdc=[setting SPARE_SDC]"
puts $result [format "whole level: setup SS %.1f ps, hold FF %.1f ps" $whole_setup $whole_hold]
puts $result "ends: the group's D pins and clock gate enables (scan inputs left out); launches: its registers,\
to any end but a scan input or output; ps, setup at SS, hold at FF"
puts $result ""
puts $result [format "%-8s %-12s %5s %5s %9s %9s %9s %9s %8s %8s  %s" \
  kind group regs gates setup_to setup_from hold_to hold_from gate_ps reach_um "worst setup path into the group"]
foreach row $rows {
  lassign $row kind name registers gates to from hold_to hold_from
  set gate_ps -
  set reach -
  if {[dict exists $kind_gates $kind]} {
    set gate [dict get $kind_gates $kind]
    set gate_ps [format %.1f [dict get $gate_delay $gate]]
    set reach [format %.1f [expr {max(0.0, ([lindex $to 0] - $gate_ps) / [slowest $gate])}]]
  }
  set values [lmap slack [list $to $from $hold_to $hold_from] {
    expr {[lindex $slack 0] eq "none" ? "none" : [format %.1f [lindex $slack 0]]}
  }]
  puts $result [format "%-8s %-12s %5d %5d %9s %9s %9s %9s %8s %8s  %s > %s" \
    $kind $name $registers $gates {*}$values $gate_ps $reach [lindex $to 1] [lindex $to 2]]
}
puts $result ""
puts $result "gate delay at SS, one AO22x1 input as load, no wire (ps):\
[join [lmap {gate value} $gate_delay { format "%s %.1f" $gate $value }] {, }]"
puts $result [format "wire cost at SS, ps per um of minimum-width wire to one AO22x1 input, over %s um:" [join [lrange $lengths 1 end] /]]
foreach row $wire_rows {
  lassign $row layer gate
  puts $result [format "  %-3s %-8s %s" $layer $gate [join [lmap value [lrange $row 2 end] { format %.3f $value }] " "]]
}
puts $result [format "reach: (setup_to - gate) / cost, word clusters with AO22x1 (%.3f ps/um), logic clusters\
with NAND2x1 (%.3f ps/um), the slowest layer's cost over %s um" [slowest AO22x1] [slowest NAND2x1] $reference]
close $result
puts [format "spare reach %s: %d clusters, setup SS %.1f ps, hold FF %.1f ps" $level [llength $clusters] $whole_setup $whole_hold]
