# Database of a released layout in OpenROAD's own schema, from its DEF
foreach lef $::env(START_LEFS) { read_lef $lef }
read_def $::env(START_DEF)
write_db $::env(START_DB)
