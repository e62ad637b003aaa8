# ECO 3 at the top: the ring reset's launch gate, the held answer's reset and scan_en's port
#
# The node's launch is an AND of the frame end, the crossing's ready, the busy term and the
# ring reset synchronizer's output, whose asynchronous clear falls at any phase of ring_clk.
# That input moves to the registered stage ring_tree_rst_n_q, at the same polarity, from the
# copy of it whose driver lies nearest the gate. The launch gate is found as the one load of
# the synchronizer's output, at its true polarity, that is neither a register nor a repeater.
#
# The compute half's held answer keeps its value while a gate's output is high. In 1.5's
# netlist that gate is an AOI21, NOT (unmapped AND change OR NOT reset_n_q): the refusal
# without its reset term, and the reset. An AND3x1 spare of the bridge cluster forms the
# refusal, unmapped AND change AND reset_n_q, and drives the gate's A1 and B, so the gate
# gives NOT refusal and the answer keeps its value through a compute reset. The gate is found
# as the load of reset_n_q's complement whose cone reaches error_q and rdata_q[0] but not
# pending_q. The acknowledge toggle, which also reads it, keeps its reset by a NOR2x1 spare.

source [file join [file dirname [info script]] .. r15 spare_wiring.tcl]
set block [ord::get_db_block]

# Does a cell's output reach a register's D through logic alone, within a few cells?
proc reaches {inst target depth} {
  if {$depth == 0} { return 0 }
  set net [output_net $inst]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} { return 1 }
    if {![$iterm isInputSignal]} continue
    set next [$iterm getInst]
    if {[is_register $next] || [is_spare $next]} continue
    if {[reaches $next $target [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

# The register whose name matches, leaving out the tie cells that synthesis named after it
proc one_register {block pattern} {
  set found [lmap inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]] || ![is_register $inst]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    utl::error FLW 974 "ECO 3: [llength $found] registers match $pattern, not one"
  }
  return [lindex $found 0]
}

# Loads of a register's output at one polarity that are neither registers, repeaters nor spares
proc logic_loads {register inversions} {
  set found {}
  foreach entry [repeated_nets [[$register findITerm QN] getNet]] {
    lassign $entry net count
    if {$count != $inversions} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [is_spare $inst] || [repeater_inversions $inst] >= 0} continue
      lappend found $iterm
    }
  }
  return $found
}

# Launch gate
set sync [one_register $block {u_ring_reset_sync.stage2$*}]
set stage [one_register $block {ring_tree_rst_n_q$*}]
set toggle [one_register $block {u_bridge_ring.request_toggle_q$*}]
set launch_inputs [logic_loads $sync 1]
if {[llength $launch_inputs] != 1} {
  utl::error FLW 970 "ECO 3: [llength $launch_inputs] logic loads of the ring reset synchronizer, not one"
}
set launch_input [lindex $launch_inputs 0]
set launch_gate [$launch_input getInst]
if {![string match AND* [[$launch_gate getMaster] getName]] || ![reaches $launch_gate [$toggle findITerm D] 4]} {
  utl::error FLW 971 "ECO 3: [$launch_gate getName] is not the AND ahead of the request toggle"
}
set staged [nearest_copy $stage 1 $launch_gate]
reconnect $launch_input $staged
utl::report "ECO 3 top: [$launch_gate getName]/[[$launch_input getMTerm] getName] = [$staged getName], ring_tree_rst_n_q in place of the synchronizer"

# Held answer's clear
set reset [one_register $block {u_bridge_compute.reset_n_q$*}]
set error [one_register $block {u_bridge_compute.error_q$*}]
set data [one_register $block {u_bridge_compute.rdata_q\[0\]$*}]
set pending [one_register $block {u_bridge_compute.pending_q$*}]
set complements {}
foreach entry [repeated_nets [[$reset findITerm QN] getNet]] {
  lassign $entry net count
  if {$count == 0} { lappend complements $net }
}
set clears {}
foreach iterm [logic_loads $reset 0] {
  set inst [$iterm getInst]
  if {[lsearch -exact $clears $inst] >= 0} continue
  if {[reaches $inst [$error findITerm D] 6] && [reaches $inst [$data findITerm D] 6] \
      && ![reaches $inst [$pending findITerm D] 6]} {
    lappend clears $inst
  }
}
if {[llength $clears] != 1} {
  utl::error FLW 972 "ECO 3: [llength $clears] gates clear the held answer, not one"
}
set clear [lindex $clears 0]
set a1 [$clear findITerm A1]
set a2 [$clear findITerm A2]
set b [$clear findITerm B]
if {![string match AOI21* [[$clear getMaster] getName]] || [lsearch -exact $complements [$b getNet]] < 0} {
  utl::error FLW 973 "ECO 3: [$clear getName] is not an AOI21 with the reset's complement on B"
}

lassign [free_spare $block bridge AND3x1] gate tie
foreach object [list $gate $tie] { $object setDoNotTouch 0 }
set refused [odb::dbNet_create $block eco3_refused]
reconnect [$gate findITerm A] [$a1 getNet]
reconnect [$gate findITerm B] [$a2 getNet]
reconnect [$gate findITerm C] [nearest_copy $reset 1 $gate]
[$gate findITerm Y] connect $refused
reconnect $a1 $refused
reconnect $b $refused
foreach object [list $gate $tie] { $object setDoNotTouch 1 }

utl::report "ECO 3 top: [$clear getName] = NOT [$gate getName], the refusal with reset_n_q, for the held answer's clear"

# The acknowledge toggle shares the gate's output. Its register takes an AO32 that toggles
# while the held answer loads and keeps its value on the product of its QN's complement and
# that output, which cleared it in reset while the output held the reset term. A NOR2x1
# spare of the bridge cluster, NOT (QN OR NOT reset_n_q), gives that product its reset back.
set acknowledge [one_register $block {u_bridge_compute.acknowledge_q$*}]
set toggle_gate [driver_of [[$acknowledge findITerm D] getNet]]
set copies {}
foreach entry [repeated_nets [[$acknowledge findITerm QN] getNet]] {
  lassign $entry net count
  if {$count == 1} { lappend copies $net }
}
set kept {}
foreach iterm [$toggle_gate getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $copies [$iterm getNet]] >= 0} { lappend kept $iterm }
}
if {![string match AO32* [[$toggle_gate getMaster] getName]] || [llength $kept] != 1 \
    || ![string match B* [[$kept getMTerm] getName]]} {
  utl::error FLW 976 "ECO 3: [$toggle_gate getName] does not keep the acknowledge by one B input"
}
lassign [free_spare $block bridge NOR2x1] keeper tie
foreach object [list $keeper $tie] { $object setDoNotTouch 0 }
set held [odb::dbNet_create $block eco3_acknowledge_kept]
reconnect [$keeper findITerm A] [[$acknowledge findITerm QN] getNet]
reconnect [$keeper findITerm B] [nearest_copy $reset 0 $keeper]
[$keeper findITerm Y] connect $held
reconnect $kept $held
foreach object [list $keeper $tie] { $object setDoNotTouch 1 }

write_used $::env(METAL_OUT)/used_spares.txt [list $gate $keeper]
utl::report "ECO 3 top: [$toggle_gate getName]/[[$kept getMTerm] getName] = [$keeper getName], the acknowledge AND reset_n_q"

# Scan enable at its port
# The port's net drives the tree's first buffer and one scan flop's SE, lane_rst_n_q[0],
# which no mode timed while shift held scan_en by case analysis. Timed, that flop misses
# hold by 59 ps at SS, since the net has no buffer delay ahead of it and the flop's clock
# comes 56 ps after the mean arrival that the port's budget counts from. Its SE moves to the
# tree net of the nearest other scan flop, so that the port drives the buffer alone.
set port_net [[$block findBTerm scan_en] getNet]
set direct {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { lappend direct $iterm }
}
if {[llength $direct] != 1 || [[$direct getMTerm] getName] ne "SE"} {
  utl::error FLW 975 "ECO 3: [llength $direct] scan flops on scan_en's port net, not one SE"
}
set flop [$direct getInst]
set nearest NULL
foreach inst [$block getInsts] {
  if {$inst eq $flop || ![is_register $inst] || [is_spare $inst]} continue
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [$pin getNet] eq $port_net} continue
  set length [distance $inst $flop]
  if {$nearest eq "NULL" || $length < $shortest} {
    set nearest $inst
    set shortest $length
  }
}
set tree_net [[$nearest findITerm SE] getNet]
reconnect $direct $tree_net
utl::report [format "ECO 3 top: %s/SE = %s, the net of %s/SE %.3f um away" [$flop getName] [$tree_net getName] \
  [$nearest getName] [expr {$shortest / 1000.0}]]

# The changed paths are named by the two gates' outputs, which 1.5 and 1.6 both hold.
set stream [open $::env(METAL_OUT)/changed_pins.txt w]
foreach gate [list $launch_gate $clear] {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { puts $stream "[$gate getName]/[[$iterm getMTerm] getName]" }
  }
}
close $stream
