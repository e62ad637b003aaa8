# gatesyn: one level of Ergene-PUW, driven by the variables of tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

# Sources
set options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) { lappend options -parameter $parameter }
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# Registers stay as written, with the polarity of the source, so that the equivalence
# check pairs them and the scan swap finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_netlist $out/$top.v
