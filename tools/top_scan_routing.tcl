# Tile scan nets on M6 and M7

# The tiles' chains run between the west edge and each tile's south edge, up to 480 um. We
# keep every net of these paths, buffers' nets included, on the two upper signal layers, whose
# resistance is about 60% of M4's, so that their wire stays within the tiles' scan budgets.
# Repairs and both routers keep to the range; we give it again before each of them.
set block [ord::get_db_block]
proc scan_path_nets {net} {
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} { set next [$output getNet] }
        }
      }
    }
    set net $next
  }
  return $nets
}

set scan_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend scan_nets {*}[scan_path_nets [$iterm getNet]]
    }
  }
}
for {set chain 0} {$chain < 48} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lappend scan_nets {*}[scan_path_nets $net]
}
set_net_routing -layers M6-M7 [lmap net $scan_nets {get_nets [$net getName]}]
utl::report "Scan routing: [llength $scan_nets] nets of the tiles' chains on M6 to M7"
