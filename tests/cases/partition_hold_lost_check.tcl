# Bad input of the top's partition hold stage: a stand-in top whose partition view has no hold check on core_reset

set cases [file dirname [info script]]
define_corners fast
read_liberty -corner fast $cases/partition_hold_lost_check.lib
read_verilog $cases/partition_hold_lost_check.v
link_design partition_hold_lost_check

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [delete_from_list [all_inputs] [get_ports clk]]

# The stage's own proc, with the partition SDC's budgets, the partition's mean clock arrivals at FF by clock pin
# transition and no margin
source $::env(MOOREA_ROB_FLOW)/partition_hold.tcl
hold_partition_budgets $::env(BANK_SDC_FILE) 0:120,40:124 0
