# Idle power of a netlist against full load, from two VCD windows of one instance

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

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} { fail $message }
  return $text
}

# Activity of one window, and the power it gives
proc window_power {vcd scope} {
  if {![file exists $vcd]} { fail "no file $vcd" }
  set text [captured [list read_vcd -scope $scope $vcd]]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
    fail "$vcd annotates no pin under $scope"
  }
  set text [captured report_activity_annotation]
  if {![regexp -line {^vcd\s+(\d+)} $text -> from_vcd] || ![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
    fail "no annotation summary after $vcd"
  }
  set text [captured report_power]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    fail "no Total line in the power report of $vcd"
  }
  return [dict create total $total leakage $leakage read_pins $annotated coverage [expr {100.0 * $from_vcd / ($from_vcd + $missing)}]]
}

set top [setting POWER_TOP]
set scope [setting POWER_SCOPE]
set limit [setting POWER_LIMIT_PCT 15]
set coverage_min [setting POWER_MIN_COVERAGE_PCT 95]
sta::set_thread_count [setting POWER_THREADS 4]

foreach library [setting POWER_LIBS] { read_liberty $library }
read_verilog [setting POWER_NETLIST]
link_design $top
read_sdc [setting POWER_SDC]

# Without parasitics, "none", only pin loads switch.
set spef [setting POWER_SPEF none]
if {$spef ne "none"} {
  if {![file exists $spef]} { fail "no file $spef" }
  read_spef $spef
}

# The second read replaces the values of the first only where it has the pins, and the
# annotation summary still counts the others, so both windows must annotate as many pins.
set full [window_power [setting POWER_FULL_VCD] $scope]
set idle [window_power [setting POWER_IDLE_VCD] $scope]
if {[dict get $idle read_pins] != [dict get $full read_pins]} {
  fail "the idle window annotates [dict get $idle read_pins] pins, the full window [dict get $full read_pins]"
}

foreach {name figures} [list full $full idle $idle] {
  if {[dict get $figures coverage] < $coverage_min} {
    fail [format "the %s window annotates %.1f%% of the pins, below %s%%" $name [dict get $figures coverage] $coverage_min]
  }
}

set full_mw [expr {1e3 * [dict get $full total]}]
set idle_mw [expr {1e3 * [dict get $idle total]}]
if {$full_mw <= 0} { fail "no power at full load" }
set share [expr {100.0 * $idle_mw / $full_mw}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]

set line [format "idle_power %s parasitics=%s full_mw=%.4f idle_mw=%.4f idle_leakage_mw=%.4f idle_pct=%.1f limit_pct=%s coverage_pct=%.1f,%.1f %s" \
  $top [expr {$spef eq "none" ? "none" : [file tail $spef]}] $full_mw $idle_mw [expr {1e3 * [dict get $idle leakage]}] $share $limit \
  [dict get $full coverage] [dict get $idle coverage] $verdict]
puts $line
set result [setting POWER_RESULT]
set handle [open $result w]
puts $handle $line
close $handle
if {$verdict ne "PASS"} { exit 1 }
