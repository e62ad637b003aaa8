# Pins in a released order, spaced afresh
# A derivative outline keeps every signal pin's layer, shape, edge and order along its edge
# from a released DEF, and spaces the pins of each stretch of an edge evenly on their own
# layer's tracks in the new outline. A stretch is given as its span along the edge in the
# released DEF and in the new outline, so that, at the top, each lane's pins stay within its
# own tile's span. Positions are never scaled from the released ones.

# Signal pins of a DEF: a dict with the die box and, for each pin, its layer, its centre and
# its shape's size, in um.
proc released_pins {def} {
  set file [open $def]
  set lines [split [read $file] "\n"]
  close $file
  set units 0
  set inside 0
  set name ""
  set pins [dict create]
  set die {}
  set tiles [dict create]
  foreach line $lines {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^\s+- u_tile\\\[(\d+)\\\]\S* puw_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)} $line -> lane x y]} {
      dict set tiles $lane [list $x $y]
    }
    if {[regexp {^PINS } $line]} { set inside 1 }
    if {[regexp {^END PINS} $line]} { set inside 0 }
    if {!$inside} continue
    if {[regexp {^\s+- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
      set name [expr {[string match "*USE SIGNAL*" $rest] ? [string map {\\ ""} $pin] : ""}]
      set layer ""
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$layer eq "" || $orient ne "N" || !$units} {
        utl::error FLW 951 "Respaced pins: $name in $def has no shape, no units or an orientation other than N"
      }
      dict set pins $name [list $layer [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}] \
        [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
      set name ""
    }
  }
  if {!$units || [llength $die] != 4 || ![dict size $pins]} {
    utl::error FLW 952 "Respaced pins: no units, die or signal pins in $def"
  }
  return [dict create die [lmap value $die {expr {double($value) / $units}}] pins $pins \
    tiles [dict map {lane place} $tiles {lmap value $place {expr {double($value) / $units}}}]]
}

# The edge a pin sits on, by its nearest side of the die
proc pin_edge {die x y} {
  lassign $die x0 y0 x1 y1
  set gaps [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  set edge west
  dict for {side gap} $gaps { if {$gap < [dict get $gaps $edge]} { set edge $side } }
  return $edge
}

# Track positions of a layer across the edge's direction, in dbu
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$grid eq "NULL"} { utl::error FLW 953 "Respaced pins: no tracks on $layer" }
  return [lsort -integer -unique [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]]
}

# Place the released pins in the new outline.
# stretches: a list of {edge old_low old_high new_low new_high ?spacing?}, in um along the
# edge; a pin belongs to the first stretch of its edge whose released span holds it. The
# pins of a stretch are spaced evenly over it, or, with spacing "kept", each stands where its
# released place falls when the released span is stretched onto the new one, so that groups
# of pins stay together. Either way each takes the first free track, and neighbouring pins
# stand at least min_distance um apart.
proc respace_pins {def stretches min_distance} {
  set released [released_pins $def]
  set old_die [dict get $released die]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set new_die [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

  # Pins by stretch, in their released order along the edge
  set members [dict create]
  dict for {name pin} [dict get $released pins] {
    lassign $pin layer x y width height
    set edge [pin_edge $old_die $x $y]
    set along [expr {$edge in {south north} ? $x : $y}]
    set found -1
    set index 0
    foreach stretch $stretches {
      lassign $stretch side low high
      if {$side eq $edge && $along >= $low && $along <= $high} { set found $index; break }
      incr index
    }
    if {$found < 0} { utl::error FLW 954 [format "Respaced pins: %s at %.3f on the %s edge lies in no stretch" $name $along $edge] }
    dict lappend members $found [list $along $name $edge]
  }

  set index 0
  foreach stretch $stretches {
    lassign $stretch edge old_low old_high low high spacing
    set pins [lsort -real -index 0 [expr {[dict exists $members $index] ? [dict get $members $index] : {}}]]
    incr index
    set count [llength $pins]
    if {!$count} continue
    set step [expr {($high - $low) / $count}]
    set last [expr {round($low * $dbu) - round($min_distance * $dbu)}]
    set slot 0
    foreach entry $pins {
      lassign $entry along name
      lassign [dict get $released pins $name] layer x y width height
      set tracks [edge_tracks $layer $edge]
      # The slot's middle, on the first free track at or past it
      if {$spacing eq "kept"} {
        set target [expr {$low + ($along - $old_low) * ($high - $low) / ($old_high - $old_low)}]
      } else {
        set target [expr {$low + ($slot + 0.5) * $step}]
      }
      set want [expr {max(round($target * $dbu), $last + round($min_distance * $dbu))}]
      set track ""
      foreach candidate $tracks {
        if {$candidate >= $want} { set track $candidate; break }
      }
      if {$track eq "" || $track > round($high * $dbu)} {
        utl::error FLW 955 [format "Respaced pins: %d pins of the %s edge do not fit between %.3f and %.3f um" $count $edge $low $high]
      }
      set last $track
      # The pin keeps its distance from its own edge.
      lassign $old_die ox0 oy0 ox1 oy1
      lassign $new_die nx0 ny0 nx1 ny1
      set t [expr {double($track) / $dbu}]
      switch $edge {
        south { set location [list $t [expr {$ny0 + $y - $oy0}]] }
        north { set location [list $t [expr {$ny1 - ($oy1 - $y)}]] }
        west  { set location [list [expr {$nx0 + $x - $ox0}] $t] }
        east  { set location [list [expr {$nx1 - ($ox1 - $x)}] $t] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
      incr slot
    }
  }
  set ports [llength [get_ports *]]
  set total [dict size [dict get $released pins]]
  if {$total != $ports} {
    utl::error FLW 956 "Respaced pins: $total pins in $def for the design's $ports ports"
  }
  utl::report "Respaced pins: $total ports in the order of $def, [llength $stretches] stretches"
  return $released
}
