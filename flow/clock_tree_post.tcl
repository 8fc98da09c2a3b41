# Clock tree, after it is built
source [file join [file dirname [info script]] sram_clocks.tcl]

# Port budgets count from the tree's mean arrival, so the constraints are read
# again once the tree and the SRAM clock pins stand, and only then is timing
# repaired.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
