# Picture of the routed top, with the tile's cells drawn into each tile
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Tile contents
# Each tile stands in the top as its abstract. For the picture alone we copy the placed cells
# of the tile's own DEF into every tile instance, leaving out fill and decap cells, and drop
# the abstracts, whose obstructions would cover them.
set db [ord::get_db]
set block [ord::get_db_block]
set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
set cells {}
set def [open $::env(PICTURE_TILE_DEF)]
set inside 0
while {[gets $def line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {!$inside} continue
  if {[string match "END COMPONENTS*" $line]} break
  if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
      && ![regexp {^(FILLER|DECAP)} $master]} {
    lappend cells [list $name [$db findMaster $master] $x $y [dict get $orients $orient]]
  }
}
close $def

set tiles 0
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getType] ne "BLOCK"} continue
  lassign [$tile getLocation] tile_x tile_y
  foreach cell $cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block $master "picture_${tiles}_$name"]
    $inst setOrient $orient
    $inst setLocation [expr {$tile_x + $x}] [expr {$tile_y + $y}]
    $inst setPlacementStatus PLACED
  }
  odb::dbInst_destroy $tile
  incr tiles
}
utl::report "Picture: [llength $cells] tile cells drawn into each of $tiles tiles"

# The viewer leaves out cells under a few pixels, so we draw at 0.1 um a pixel and scale the
# picture down afterwards.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FULL)
