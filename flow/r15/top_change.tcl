# ECO 2 at the top: the ring node's address moves from 0x50 to 0x52
#
# The node executes a frame when byte 0, in stage 8 of its line, equals its address. In 1.4's
# netlist that compare is an AND tree over the eight bits of stage 8, and bit 1, whose
# constant was 0, enters it as the QN of its register (through a buffer). Only bit 1 differs
# between 0x50 and 0x52, so that one input of the tree is inverted by an INVx1 spare of the
# ring cluster. The compare's input is found as the one load, among the nets that repeat the
# bit's QN, whose cone reaches the frame-end tag register without passing a register. Stage 8
# holds bits 63 to 56 of the packed line, so bit 1 is register data_q[57].

source [file join [file dirname [info script]] spare_wiring.tcl]
set block [ord::get_db_block]

set bit [one_inst $block {u_ring_node.data_q\[57\]$*}]
set tag [one_inst $block {u_ring_node.tag_q\[8\]$*}]
set tag_input [$tag findITerm D]

# Does the output of a cell reach the tag's D within a few cells, through logic alone?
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

set compare {}
foreach entry [repeated_nets [[$bit findITerm QN] getNet]] {
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst] || [is_spare $inst] || [repeater_inversions $inst] >= 0} continue
    if {[reaches $inst $tag_input 8]} { lappend compare [list $iterm $inversions] }
  }
}
if {[llength $compare] != 1} {
  utl::error FLW 998 "ECO 2: [llength $compare] compare inputs carry [$bit getName], not one"
}
lassign [lindex $compare 0] input inversions
if {$inversions != 0 || ![string match AND* [[[$input getInst] getMaster] getName]]} {
  utl::error FLW 999 "ECO 2: the compare input [[$input getInst] getName]/[[$input getMTerm] getName] is not the bit's complement into an AND"
}

lassign [free_spare $block ring INVx1] inverter tie
foreach object [list $inverter $tie] { $object setDoNotTouch 0 }
set source [nearest_copy $bit 0 $inverter]
set result [odb::dbNet_create $block eco2_node_address_bit1]
reconnect [$inverter findITerm A] $source
[$inverter findITerm Y] connect $result
reconnect $input $result
foreach object [list $inverter $tie] { $object setDoNotTouch 1 }

write_used $::env(METAL_OUT)/used_spares.txt [list $inverter]
utl::report "ECO 2 top: [[$input getInst] getName]/[[$input getMTerm] getName] = NOT [$source getName] by [$inverter getName], for [$bit getName]"
