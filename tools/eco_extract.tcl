# Parasitics of a routed level for the timing ECO, in OpenROAD
#
# laypnr's own extraction reads about 12% more capacitance than OpenRCX, which sign-off
# extracts with, and the ECO then judged the tile's setup 9 ps worse than sign-off did. We
# extract here as sign-off does: OpenRCX on the layout's DEF, with the kit's via resistance.
# Settings come from the environment: ECO_LEFS, ECO_DEF, ECO_RCX_RULES, ECO_SPEF.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)

# Via resistance
# The technology LEF gives the cut layers none. These are the kit's values in ohms, as in
# the platform's setRC.tcl, which sets them for estimates only.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
