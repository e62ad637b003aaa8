# Timing repair behind the clock tree

# The port budgets count from the mean arrival at the registers, which exists only once the
# tree is built, so we read the SDC again before repairing.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/cts_skew.rpt

# The input and strip-to-tile paths need well over the default share of hold buffers, since
# the derates act on a deep tree at both ends of a port's path.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement
