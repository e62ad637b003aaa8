# First global placement, then the scan chains by location

global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# Four chains, each in its own quarter of the tile's width: north along the quarter's west
# half and back south along its east half, so that both ends sit at the south edge beside
# scan_in and scan_out. The tile has one clock, so no chain mixes clocks. A chain never ends
# on a synchronizer's first stage, which would hand a foreign value straight to scan_out.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
set chains 4
set flops [lsort -integer -index 0 $flops]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set quarter [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $quarter] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $quarter 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $quarter $half end]]]
  set order [lmap entry $order {lindex $entry 2}]
  set last [lindex $order end]
  if {[string match {*stage1*} [$last getName]] && [llength $order] > 1} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
      $output connect $net
    }
  }

  # scan_out was tied low in the RTL: drop the tie and hand the port to the chain's end
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set readers 0
    foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr readers } }
    if {!$readers} {
      foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
  utl::report "Scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
