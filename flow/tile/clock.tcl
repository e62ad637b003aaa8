# Clock tree settings

# Clock wires are estimated on M5, where the tree's trunks run, rather than at the platform's
# average clock resistance, which is nearly three times higher.
set_wire_rc -clock -layer M5

# Root clock gate
# The gate's clock to output delay counts in full into the insertion delay, so we give it
# a strong SLVT gate. The tree builder then moves it to the middle of its registers.
set block [ord::get_db_block]
set gates {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}
if {[llength $gates] != 1} {
  utl::error FLW 920 "Clock tree: [llength $gates] clock gates on the clock port, where the tile has one root gate"
}
set root_gate [lindex $gates 0]
replace_cell $root_gate $::env(TILE_ROOT_GATE)
utl::report "Root clock gate: [$root_gate getName], now [[$root_gate getMaster] getName]"

# Unit clock gates
# The unit gates below the root gate add their clock to output delay to the insertion of the
# registers they clock, and the tree builder delays every other register to match; the top
# then clocks its own registers later too, and needs more hold buffers on its inputs. An SLVT
# gate of three times the drive keeps that step short (r12-tile-3: 19 ps less insertion than
# the kit's gate of puw_clock_gate, and 22% fewer hold buffers into the top's strips).
set units 0
foreach inst [$block getInsts] {
  if {$inst eq $root_gate || ![string match ICG* [[$inst getMaster] getName]]} continue
  replace_cell $inst $::env(TILE_UNIT_GATE)
  incr units
}
utl::report "Unit clock gates: $units, now $::env(TILE_UNIT_GATE)"
