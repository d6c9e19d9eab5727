# LEF and timing view of the routed rob_bank at one corner

set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF)

# Constraints behind the tree
# Parasitics come first, so that the port budgets count from the routed
# clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name rob_bank_$corner $::env(OUT)/rob_bank_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/rob_bank.lef
}

# Mean clock arrival at the registers from the clock pin, with no port driver, from which the
# top counts the partition's hold budgets (flow/moorea_rob/partition_hold.tcl). The tree's
# arrival grows with the transition at the clock pin (3.4 ps from 0 to the top's 19 ps at FF),
# so it is also written at each transition of the view's tables, for the top to read at its own.
set channel [open $::env(OUT)/rob_bank_$corner.clock_mean w]
puts $channel [format "clock_mean_ps %.2f" [mean_clock_arrival clk]]
foreach transition {0 5 10 20 40 80} {
  set_input_transition $transition [get_ports clk]
  puts $channel [format "clock_mean_at_transition_ps %g %.2f" $transition [mean_clock_arrival clk]]
}
close $channel
