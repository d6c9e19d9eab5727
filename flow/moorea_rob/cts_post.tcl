# Timing repair against the built tree

# The port budgets count from the mean clock arrival at the registers, which the SDC finds
# only once the tree is built
set ::clock_tree_built 1
source $::env(MOOREA_ROB_SDC)
estimate_parasitics -placement

# Clock schedule
source $::env(MOOREA_ROB_FLOW)/partition_hold.tcl
source $::env(MOOREA_ROB_FLOW)/clock_schedule.tcl
set instances {u_bank0 u_bank1 u_bank2 u_bank3}
set ::schedule_refresh [list source $::env(MOOREA_ROB_SDC)]
set clock_means [dict create slow $::env(BANK_CLOCK_MEAN_SS) fast $::env(BANK_CLOCK_MEAN_FF)]
# The partition-side registers first, since they move the top's mean arrival, and with it the
# reference register that the schedule is measured against, then once more after the schedule's
# steps, which load the tree above them. At SS every partition must land between the partition
# SDC's terms, with 4 ps to spare for routing, which moved them by up to 2.2 ps.
set window [lmap {term margin} [list $::env(CLOCK_SCHEDULE_OUTPUT_SS) 4 $::env(CLOCK_SCHEDULE_INPUT_SS) -4] {
  expr {$term + $margin + $::env(CLOCK_SCHEDULE_SHIFT)}
}]
foreach round {1 2 3} {
  align_partition_side_registers $instances $clock_means
  set cost [schedule_partition_clocks $instances $clock_means [expr {$::env(CLOCK_SCHEDULE) + $::env(CLOCK_SCHEDULE_SHIFT)}] $window]
  set lead [partition_side_lead $instances [dict create fast [dict get $clock_means fast]]]
  puts [format "clock schedule: round %d leaves the schedule %.1f ps outside its targets and the partition-side registers %.1f ps ahead" \
    $round $cost $lead]
  if {abs($lead) <= 3.0} {
    break
  }
}

strengthen_leaf_delay_buffers

# The top's registers moved, and the reference register with them
source $::env(MOOREA_ROB_SDC)
estimate_parasitics -placement
set offsets [partition_clock_offsets $instances $clock_means]
print_clock_offsets $offsets
print_offer_offsets $offsets [offer_clock_offsets $clock_means]

# Partition hold budgets, with a margin for routing
hold_partition_budgets $::env(BANK_SDC_FILE) $::env(BANK_CLOCK_MEAN_FF) $::env(BANK_HOLD_BUDGET_MARGIN)

repair_timing_helper

detailed_placement
check_placement -verbose

report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
