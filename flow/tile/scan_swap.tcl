# Scan flops

# Each DFFHQN becomes the SDFH of its size and Vt, with the same name and connections, and
# its scan enable on scan_en. The scan input stays open until the chains are stitched after
# the first global placement. The layout tool's swapMaster refuses masters with more pins, so we
# rebuild each instance.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} continue
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
utl::report "Scan swap: $swapped flops now SDFH"
