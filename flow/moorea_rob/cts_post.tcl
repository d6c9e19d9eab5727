# Timing repair against the built tree

# The port budgets count from the mean clock arrival at the registers, which the SDC finds
# only once the tree is built
set ::clock_tree_built 1
source $::env(MOOREA_ROB_SDC)
estimate_parasitics -placement

# Partition hold budgets, with a margin for routing
source $::env(MOOREA_ROB_FLOW)/partition_hold.tcl
hold_partition_budgets $::env(BANK_SDC_FILE) $::env(BANK_CLOCK_MEAN_FF) $::env(BANK_HOLD_BUDGET_MARGIN)

repair_timing_helper

detailed_placement
check_placement -verbose

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
