# Scratch change of the metal-only trial, on the weight_out spares

set block [ord::get_db_block]
set register [$block findInst {u_weight.out_data\[19\]$_SDFF_PP0_}]
set condition [$block findNet _07223_]
set nand [$block findInst spare_weight_out_nand2x1_1]
set inverter [$block findInst spare_weight_out_invx1_1]
set tie [$block findNet spare_weight_out_low]
foreach name {register condition nand inverter tie} {
  if {[set $name] eq "NULL"} { utl::error FLW 985 "Trial change: no $name in the database" }
}

# Spares and their tie net are dont_touch, which also bars new connections.
foreach object [list $nand $inverter $tie] { $object setDoNotTouch 0 }

foreach pin {A B} {
  if {[[$nand findITerm $pin] getNet] ne $tie} { utl::error FLW 986 "Trial change: [$nand getName]/$pin is in use" }
}
if {[[$inverter findITerm A] getNet] ne $tie} { utl::error FLW 986 "Trial change: [$inverter getName]/A is in use" }

# Bit 19 of the output word loads the AND of its old data and the load condition. The old
# data is NOR(word bit, not load) already, so the AND repeats a term and the function holds.
set data [[$register findITerm D] getNet]
set product [odb::dbNet_create $block trial_out_data_19_nand]
set gated [odb::dbNet_create $block trial_out_data_19_gated]

[$nand findITerm A] disconnect
[$nand findITerm A] connect $data
[$nand findITerm B] disconnect
[$nand findITerm B] connect $condition
[$nand findITerm Y] connect $product
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $product
[$inverter findITerm Y] connect $gated
[$register findITerm D] disconnect
[$register findITerm D] connect $gated

foreach object [list $nand $inverter $tie] { $object setDoNotTouch 1 }
utl::report "Trial change: [$register getName]/D = [$data getName] AND [$condition getName], by [$nand getName] and [$inverter getName]"
