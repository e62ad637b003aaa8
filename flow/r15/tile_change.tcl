# ECO 2 in the tile: a read of an address that holds no register is answered with no error
#
# In 1.4's netlist the answer's error flag takes, through two inverters, an AO32 of two
# products that share the live request:
#   error_next = live*request * (request*write) * read_only  +  live*request * unmapped
# where read_only is a hit on one of the two counters and unmapped is the NOR of every
# register hit. 1.5 refuses writes alone, and the first product already holds the write
# condition, so the whole term may take it:
#   error_next' = error_next * write = live*request*write * (read_only + unmapped)
# The AO32 sits 100 um south of the flag, and the cal_read cluster beside the flag, so the
# write condition joins at the flag's D. No net carries write itself, only the QN of its
# register and buffers of it, so an INVx1 spare turns error_next round and a NOR2x1 spare
# gives the flag
#   NOR2(!error_next, !write) = error_next * write
# The NOR3 at the AO32's shared term was tried first (eco2-tile-1): its one
# complement of the synchronized reset came off the far end of the reset's buffer tree and
# ran 100 um to the AO32, and the flag's setup slack fell from +282.7 ps to -223.3 ps.

source [file join [file dirname [info script]] spare_wiring.tcl]
set block [ord::get_db_block]

set answer [one_inst $block {u_cal.cal_rsp_error$*}]
set write [one_inst $block {u_cal.write_q$*}]
set flag_input [$answer findITerm D]
set error_next [$flag_input getNet]
if {[is_spare [driver_of $error_next]]} {
  utl::error FLW 994 "ECO 2: [$answer getName]/D is driven by a spare already"
}

lassign [free_spare $block cal_read INVx1] inverter tie
lassign [free_spare $block cal_read NOR2x1] gate tie
foreach object [list $inverter $gate $tie] { $object setDoNotTouch 0 }

# The complement of write at the buffer nearest to the NOR2
set not_write [nearest_copy $write 0 $gate]

set complement [odb::dbNet_create $block eco2_answer_error_low]
set result [odb::dbNet_create $block eco2_answer_error]
reconnect [$inverter findITerm A] $error_next
[$inverter findITerm Y] connect $complement
reconnect [$gate findITerm A] $complement
reconnect [$gate findITerm B] $not_write
[$gate findITerm Y] connect $result
reconnect $flag_input $result
foreach object [list $inverter $gate $tie] { $object setDoNotTouch 1 }

write_used $::env(METAL_OUT)/used_spares.txt [list $inverter $gate]
utl::report "ECO 2 tile: [$answer getName]/D = NOR2(NOT [$error_next getName], [$not_write getName]) by [$inverter getName] and [$gate getName]"
