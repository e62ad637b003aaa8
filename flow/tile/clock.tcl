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
