# Queries and edits shared by the metal-only changes of release 1.5

# The database keeps the netlist's escapes, as in data_q\[57\], so a pattern is matched
# against the name without them.
proc one_inst {block pattern} {
  set found [lmap inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    utl::error FLW 990 "ECO 2: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

# Inversions of a buffer or inverter, or -1 for any other cell
proc repeater_inversions {inst} {
  set master [[$inst getMaster] getName]
  if {[string match INV* $master]} { return 1 }
  if {[regexp {^(BUF|HB)} $master]} { return 0 }
  return -1
}

# Every net that repeats the signal on a net, by buffers and inverters, as {net inversions}
proc repeated_nets {net} {
  set found [list [list $net 0]]
  set queue $found
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set step [repeater_inversions $inst]
      if {$step < 0 || [is_spare $inst]} continue
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      set entry [list $next [expr {($inversions + $step) % 2}]]
      lappend found $entry
      lappend queue $entry
    }
  }
  return $found
}

# The first cell ahead of a net that is no buffer or inverter, as {inst inversions}
proc source_gate {net} {
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { utl::error FLW 991 "ECO 2: [$net getName] has no driving cell" }
    set step [repeater_inversions $driver]
    if {$step < 0} { return [list $driver $inversions] }
    incr inversions $step
    set net [[first_input $driver] getNet]
  }
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  expr {abs($x - $u) + abs($y - $v)}
}

# Of the nets that carry a register's output at the given number of inversions from its QN,
# the one whose driver lies nearest to a cell
proc nearest_copy {register inversions target} {
  set best NULL
  foreach entry [repeated_nets [[$register findITerm QN] getNet]] {
    lassign $entry net count
    if {$count != $inversions} continue
    set length [distance [driver_of $net] $target]
    if {$best eq "NULL" || $length < $shortest} {
      set best $net
      set shortest $length
    }
  }
  return $best
}

# A spare of a cluster whose inputs all still sit on the cluster's tie net
proc free_spare {block cluster cell} {
  set tie [$block findNet spare_${cluster}_low]
  if {$tie eq "NULL"} { utl::error FLW 992 "ECO 2: no tie net spare_${cluster}_low" }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    if {![string match ${cell}_* [[$inst getMaster] getName]]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set tied 0 }
    }
    if {$tied} { return [list $inst $tie] }
  }
  utl::error FLW 993 "ECO 2: no free $cell left in cluster $cluster"
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc write_used {path spares} {
  set stream [open $path w]
  puts $stream [join [lmap inst $spares {$inst getName}] \n]
  close $stream
}
