# Register slices of the grid and the weight unit

# We place the registers of the grid and of the weight unit in bit-ordered slices along the
# operand flow and fix them there, so that global placement builds the logic around them.
# The south band keeps the input register and the banks, which global placement places
# freely. In the grid, charged operands flow north and neutrals and sums flow east: a
# generate index of the grid gives the slice's column (the last index) and row (the one
# before); grid registers outside the generate loops stay free. Inside a slice the
# registers follow in word and bit order, bit 0 of each word to the west. Clock gates stay
# free too, so that placement and the tree builder can put each beside its registers.

global slice_rows slice_used site_width sites dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.054 * $dbu)}]

# Query
proc slice_key {name prefix} {
  set path [string range $name [string length $prefix] end]
  set indices [regexp -all -inline {\[(\d+)\]\.} $path]
  set key {}
  foreach {match index} $indices { lappend key $index }
  return $key
}
proc register_order {name} {
  set plain [string map {\\ ""} $name]
  if {[regexp {^(.*)\[(\d+)\][^\[\]]*$} $plain -> word bit]} { return [list $word $bit] }
  return [list $plain 0]
}
set grid {}
set weight {}
set others 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  set gate [string match ICG* [[$inst getMaster] getName]]
  if {!$gate && [string match "$::env(SLICE_GRID)*" $name] && [llength [slice_key $name $::env(SLICE_GRID)]]} {
    dict lappend grid [slice_key $name $::env(SLICE_GRID)] $inst
  } elseif {!$gate && [string match "$::env(SLICE_WEIGHT)*" $name]} {
    lappend weight $inst
  } else {
    incr others
  }
}
set grid_count [tcl::mathop::+ {*}[lmap {key insts} $grid {llength $insts}]]
if {!$grid_count || ![llength $weight]} {
  utl::error FLW 901 "Slices: no registers under $::env(SLICE_GRID) or $::env(SLICE_WEIGHT)"
}

# Bands in proportion to the registers of each part, at least a tenth of the core each
set total [expr {$grid_count + [llength $weight] + $others}]
set shares [lmap count [list $others $grid_count [llength $weight]] {expr {max(0.1, double($count) / $total)}}]
set scale [expr {0.98 / [tcl::mathop::+ {*}$shares]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set band_south [expr {[$core yMin] + round([lindex $shares 0] * $scale * $core_height)}]
set band_north [expr {$band_south + round([lindex $shares 1] * $scale * $core_height)}]
set band_top [expr {$band_north + round([lindex $shares 2] * $scale * $core_height)}]

# Rows and what already stands in them
set slice_rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]
}]]
set slice_used {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  dict lappend slice_used [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free spot nearest to x in the row at y, on the site grid
proc free_spot {y x width} {
  global slice_used slice_rows site_width
  set row [lsearch -inline -integer -index 0 $slice_rows $y]
  lassign $row -> -> row_min row_max
  set x [expr {$row_min + ($x - $row_min) / $site_width * $site_width}]
  set used [expr {[dict exists $slice_used $y] ? [dict get $slice_used $y] : {}}]
  set step 0
  while {$step < 400 * $site_width} {
    foreach candidate [list [expr {$x + $step}] [expr {$x - $step}]] {
      if {$candidate < $row_min || $candidate + $width > $row_max} continue
      set clear 1
      foreach span $used {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} { set clear 0; break }
      }
      if {$clear} { return $candidate }
    }
    incr step $site_width
  }
  return -1
}

# Place a list of registers in word and bit order into a rectangle, lines spread evenly
set sites [open $::env(SLICE_SITES) w]
proc place_slice {insts x0 y0 x1 y1} {
  global slice_used slice_rows site_width sites dbu
  set ordered [lsort -command {apply {{a b} {
    lassign [register_order [$a getName]] word_a bit_a
    lassign [register_order [$b getName]] word_b bit_b
    expr {$word_a ne $word_b ? [string compare $word_a $word_b] : $bit_a - $bit_b}
  }}} $insts]
  set rows [lmap row $slice_rows {
    if {[lindex $row 0] < $y0 || [lindex $row 0] >= $y1} continue
    lindex $row 0
  }]
  set flop_width [tcl::mathfunc::max {*}[lmap inst $ordered {[$inst getMaster] getWidth}]]
  set pitch [expr {2 * $flop_width}]
  set per_line [expr {max(1, ($x1 - $x0) / $pitch)}]
  set lines [expr {([llength $ordered] + $per_line - 1) / $per_line}]
  if {$lines > [llength $rows]} {
    set pitch $flop_width
    set per_line [expr {max(1, ($x1 - $x0) / $pitch)}]
    set lines [expr {([llength $ordered] + $per_line - 1) / $per_line}]
  }
  set index 0
  foreach inst $ordered {
    set line [expr {$index / $per_line}]
    set column [expr {$index % $per_line}]
    set y [lindex $rows [expr {min([llength $rows] - 1, $line * [llength $rows] / $lines)}]]
    set master_width [[$inst getMaster] getWidth]
    set x [expr {$x0 + $column * $pitch}]
    set x [free_spot $y $x $master_width]
    if {$x < 0} { utl::error FLW 902 "Slices: no room for [$inst getName]" }
    $inst setOrient [lindex [lsearch -inline -integer -index 0 $slice_rows $y] 1]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend slice_used $y [list $x [expr {$x + $master_width}]]
    puts $sites [format "%s\t%.3f\t%.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}

# Grid: rows by the charged operand's index, columns by the neutral's
set keys [dict keys $grid]
set columns [lsort -integer -unique [lmap key $keys {lindex $key end}]]
set grid_rows [lsort -integer -unique [lmap key $keys {expr {[llength $key] > 1 ? [lindex $key end-1] : 0}}]]
set core_width [expr {[$core xMax] - [$core xMin]}]
set slice_width [expr {$core_width / [llength $columns]}]
set slice_height [expr {($band_north - $band_south) / [llength $grid_rows]}]
dict for {key insts} $grid {
  set column [lsearch $columns [lindex $key end]]
  set row [lsearch $grid_rows [expr {[llength $key] > 1 ? [lindex $key end-1] : 0}]]
  set x0 [expr {[$core xMin] + $column * $slice_width}]
  set y0 [expr {$band_south + $row * $slice_height}]
  place_slice $insts $x0 $y0 [expr {$x0 + $slice_width}] [expr {$y0 + $slice_height}]
}

# Weight unit across the north band
place_slice $weight [$core xMin] $band_north [$core xMax] $band_top
close $sites
utl::report "Slices: $grid_count grid registers in [llength $keys] slices, [llength $weight] weight unit registers"
