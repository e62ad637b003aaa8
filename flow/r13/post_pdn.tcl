# Release 1.3: narrow M7 pieces of the top's grid
# In two of the 1.3 top's channels the grid generator leaves short M7 pieces 32 and 160 nm
# wide, each with a via to M8 as wide as the piece and flush with its end, which breaks the
# deck's V7 enclosure rule (top-r13-signoff-1, at 397.17 46.20 um). The full straps carry
# the supply; the pieces and every via standing on them are taken out.
if {$::env(DESIGN_NAME) eq "puw_top"} {
  set block [ord::get_db_block]
  set limit [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set pieces 0
  set vias 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      set narrow {}
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && min([$box getDX], [$box getDY]) < $limit} {
          lappend narrow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $narrow]} continue
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          if {![regexp {^via(6_7|7_8)_} [$via getName]]} continue
          lassign [$box getViaXY] x y
          foreach piece $narrow {
            lassign $piece x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { odb::dbSBox_destroy $box; incr vias; break }
          }
        } elseif {[[$box getTechLayer] getName] eq "M7" && min([$box getDX], [$box getDY]) < $limit} {
          odb::dbSBox_destroy $box
          incr pieces
        }
      }
    }
  }
  utl::report "Top grid 1.3: $pieces M7 pieces narrower than 0.2 um and $vias vias on them taken out"
}
