# Kept pins
# A later release keeps the released level's pins, so that the top and the integrator see
# the same abstract. Each signal pin takes the layer, shape and place it has in that DEF.
proc keep_pins {def} {
  set file [open $def]
  set lines [split [read $file] "\n"]
  close $file
  set units 0
  set inside 0
  set name ""
  set kept 0
  foreach line $lines {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^PINS } $line]} { set inside 1 }
    if {[regexp {^END PINS} $line]} { set inside 0 }
    if {!$inside} continue
    if {[regexp {^\s+- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
      set name [expr {[string match "*USE SIGNAL*" $rest] ? [string map {\\ ""} $pin] : ""}]
      set layer ""
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    } elseif {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      if {$layer eq "" || $orient ne "N" || !$units} {
        utl::error FLW 911 "Kept pins: $name in $def has no shape, no units or an orientation other than N"
      }
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
        -pin_size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
      incr kept
      set name ""
    }
  }
  set ports [llength [get_ports *]]
  if {$kept != $ports} {
    utl::error FLW 912 "Kept pins: $kept pins in $def for the design's $ports ports"
  }
  utl::report "Kept pins: $kept ports placed as in $def"
}
