# Idle power of a top with its hardened blocks against full load, from two VCD windows of a flat run

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts stderr "idle power: $name is not set"
  exit 1
}

proc fail {text} {
  puts stderr "idle power: $text"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} { fail "no file $path" }
  return $path
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} { fail $message }
  return $text
}

# Total and leakage power of the design in watts, from the group report
proc total_of {text what} {
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    fail "no Total line in the power report of $what"
  }
  return [list $total $leakage]
}

# Total and leakage power of each block instance, in watts
# The instance report lists a hierarchical instance by its leaf cells, so their rows are summed.
proc block_totals {text} {
  foreach instance $::instances {
    set name [string map {\\ ""} $instance]
    set total($name) 0.0
    set leakage($name) 0.0
    set rows($name) 0
  }
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} { continue }
    set path [string map {\\ ""} [lindex $fields 4]]
    set slash [string first / $path]
    set name [expr {$slash < 0 ? $path : [string range $path 0 [expr {$slash - 1}]]}]
    if {![info exists rows($name)]} { continue }
    set total($name) [expr {$total($name) + [lindex $fields 3]}]
    set leakage($name) [expr {$leakage($name) + [lindex $fields 2]}]
    incr rows($name)
  }
  set result {}
  set first [string map {\\ ""} [lindex $::instances 0]]
  foreach instance $::instances {
    set name [string map {\\ ""} $instance]
    if {$rows($name) == 0 || $rows($name) != $rows($first)} {
      fail "$rows($name) rows for $name in the power report, $rows($first) for $first"
    }
    dict set result $instance [list $total($name) $leakage($name)]
  }
  return $result
}

set top [setting POWER_TOP]
set scope [setting POWER_SCOPE]
set limit [setting POWER_LIMIT_PCT 15]
set coverage_min [setting POWER_MIN_COVERAGE_PCT 95]
set instances [setting POWER_BLOCK_INSTANCES]
sta::set_thread_count [setting POWER_THREADS 4]

foreach library [setting POWER_LIBS] { read_liberty $library }
foreach netlist [setting POWER_NETLISTS] { read_verilog [need_file $netlist] }
link_design $top

# Parasitics, the top's and then one copy of the block's at each instance
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} { fail "no instance $instance in $top" }
}
set top_spef [need_file [setting POWER_TOP_SPEF]]
set block_spef [need_file [setting POWER_BLOCK_SPEF]]
read_spef $top_spef
foreach instance $instances { read_spef -path $instance $block_spef }

# The tree is marked as built so that the SDC propagates the clocks through it.
set ::clock_tree_built 1
read_sdc [need_file [setting POWER_SDC]]
set_propagated_clock [all_clocks]

# Pin counts by part: the top's own cells and ports, and each block instance
# The blocks' own port pins are hierarchical and are left out, as the annotation summary does.
proc part_of {path} {
  set path [string map {\\ ""} $path]
  foreach instance $::instances {
    set prefix "[string map {\\ ""} $instance]/"
    if {[string first $prefix $path] == 0} {
      if {[string first / [string range $path [string length $prefix] end]] < 0} { return "" }
      return $instance
    }
  }
  return top
}

proc coverage_by_part {} {
  set text [captured {report_activity_annotation -report_annotated -report_unannotated}]
  foreach part [concat top $::instances] {
    set annotated($part) 0
    set missing($part) 0
  }
  set section ""
  foreach line [split $text \n] {
    if {$line eq "Annotated pins:"} { set section annotated; continue }
    if {$line eq "Unannotated pins:"} { set section missing; continue }
    if {$section eq "annotated"} {
      if {![regexp {^\s*(\S+)\s+(\S+)$} $line -> origin path]} { continue }
      if {$origin ne "vcd"} { continue }
      set part [part_of $path]
      if {$part ne ""} { incr annotated($part) }
    } elseif {$section eq "missing"} {
      set path [string trim $line]
      if {$path eq ""} { continue }
      set part [part_of $path]
      if {$part ne ""} { incr missing($part) }
    }
  }
  if {$section ne "missing"} { fail "no list of unannotated pins in the annotation report" }
  set result {}
  set block_annotated 0
  set block_missing 0
  foreach part [concat top $::instances] {
    set pins [expr {$annotated($part) + $missing($part)}]
    puts "annotated pins of $part: $annotated($part) of $pins"
    if {$pins == 0} { fail "no pins counted for $part" }
    dict set result $part [expr {100.0 * $annotated($part) / $pins}]
    if {$part ne "top"} {
      incr block_annotated $annotated($part)
      incr block_missing $missing($part)
    }
  }
  dict set result blocks [expr {100.0 * $block_annotated / ($block_annotated + $block_missing)}]
  return $result
}

# Activity of one window, and the power of each part
proc window_power {name vcd} {
  need_file $vcd
  set text [captured [list read_vcd -scope $::scope $vcd]]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
    fail "$vcd annotates no pin under $::scope"
  }
  set figures [dict create coverage [coverage_by_part] read_pins $annotated]
  set report [setting POWER_REPORT_DIR]/power_$name.rpt
  report_power -digits 6 > $report
  report_power -instances [get_cells $::instances] -digits 6 >> $report
  report_power -highest_power_instances 50 -digits 6 > [file rootname $report]_highest.rpt
  set handle [open $report]
  set text [read $handle]
  close $handle
  set design [total_of $text $vcd]
  dict set figures design [lindex $design 0]
  dict set figures design_leakage [lindex $design 1]

  set blocks 0.0
  set block_leakage 0.0
  set block_power [block_totals $text]
  foreach instance $::instances {
    lassign [dict get $block_power $instance] total leakage
    dict set figures block,$instance $total
    set blocks [expr {$blocks + $total}]
    set block_leakage [expr {$block_leakage + $leakage}]
  }
  dict set figures blocks $blocks
  dict set figures blocks_leakage $block_leakage
  dict set figures top [expr {[dict get $figures design] - $blocks}]
  dict set figures top_leakage [expr {[dict get $figures design_leakage] - $block_leakage}]
  if {[dict get $figures top] < 0} { fail "the blocks of the $name window sum to more than the design" }

  puts [format "%s window: design %.4f mW, top cells %.4f mW, blocks %.4f mW" $name \
    [expr {1e3 * [dict get $figures design]}] [expr {1e3 * [dict get $figures top]}] [expr {1e3 * $blocks}]]
  return $figures
}

# The second read replaces the values of the first only where it has the pins, and the
# annotation summary still counts the others, so both windows must annotate as many pins.
set full [window_power full [setting POWER_FULL_VCD]]
set idle [window_power idle [setting POWER_IDLE_VCD]]
if {[dict get $idle read_pins] != [dict get $full read_pins]} {
  fail "the idle window annotates [dict get $idle read_pins] pins, the full window [dict get $full read_pins]"
}

# Coverage by part, the lowest of the two windows
set low_parts {}
foreach part {top blocks} {
  set coverage($part) [expr {min([dict get $full coverage $part], [dict get $idle coverage $part])}]
}
set coverage(block_min) 100.0
foreach instance $instances {
  set coverage(block_min) [expr {min($coverage(block_min), [dict get $full coverage $instance], [dict get $idle coverage $instance])}]
}
foreach part {top blocks block_min} {
  if {$coverage($part) < $coverage_min} { lappend low_parts [format "%s:%.1f" $part $coverage($part)] }
}

set full_mw [expr {1e3 * [dict get $full design]}]
set idle_mw [expr {1e3 * [dict get $idle design]}]
foreach part {top blocks} {
  if {[dict get $full $part] <= 0} { fail "no power at full load in the $part part" }
}
set share [expr {100.0 * $idle_mw / $full_mw}]
set verdict [expr {$share <= $limit && ![llength $low_parts] ? "PASS" : "FAIL"}]

set block_full {}
set block_idle {}
foreach instance $instances {
  lappend block_full [format %.3f [expr {1e3 * [dict get $full block,$instance]}]]
  lappend block_idle [format %.3f [expr {1e3 * [dict get $idle block,$instance]}]]
}
set line [format "idle_power %s windows=%s parasitics=%s,%s blocks=%d top_full_mw=%.3f top_idle_mw=%.3f top_idle_pct=%.1f blocks_full_mw=%.3f blocks_idle_mw=%.3f blocks_idle_pct=%.1f block_full_mw=%s block_idle_mw=%s full_mw=%.3f idle_mw=%.3f idle_leakage_mw=%.3f idle_pct=%.1f limit_pct=%s coverage_pct=top:%.1f,blocks:%.1f,block_min:%.1f coverage_min_pct=%s" \
  $top [setting POWER_WINDOWS] [file tail $top_spef] [file tail $block_spef] [llength $instances] \
  [expr {1e3 * [dict get $full top]}] [expr {1e3 * [dict get $idle top]}] \
  [expr {100.0 * [dict get $idle top] / [dict get $full top]}] \
  [expr {1e3 * [dict get $full blocks]}] [expr {1e3 * [dict get $idle blocks]}] \
  [expr {100.0 * [dict get $idle blocks] / [dict get $full blocks]}] \
  [join $block_full ,] [join $block_idle ,] $full_mw $idle_mw \
  [expr {1e3 * [dict get $idle design_leakage]}] $share $limit \
  $coverage(top) $coverage(blocks) $coverage(block_min) $coverage_min]
if {[llength $low_parts]} { append line " low_coverage_pct=[join $low_parts ,]" }
append line " $verdict"
puts $line
set handle [open [setting POWER_RESULT] w]
puts $handle $line
close $handle
if {$verdict ne "PASS"} { exit 1 }
