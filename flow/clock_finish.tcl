# Port delays follow the built tree, so the constraints are read again now.
set ::clock_tree_built 1
source $::env(NBE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
