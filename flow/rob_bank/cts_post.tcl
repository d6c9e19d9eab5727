# Timing repair behind the clock tree of rob_bank, at SS and FF

# SRAM clock pins back on their ICGs
# A pin loads 25 fF, which an ICGx1 drives with a 400 ps edge, so a BUFx12f
# beside it drives the pin. Each of these ICGs then moves one level up the
# tree, which gives back about the delay of the ICG and the buffer, and the
# SRAMs are clocked with the registers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates {}
foreach item $::sram_clock_pins {
  lassign $item iterm net
  $iterm connect $net
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  set box [$iterm getBBox]
  set x [expr {double([$box xMin]) / $dbu - 1.5}]
  set y [expr {double([$box yMin]) / $dbu}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock]
  set_dont_touch $buffer
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lappend gates [$driver getInst]
    }
  }
}
foreach gate [lsort -unique $gates] {
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  foreach driver [$leaf_net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set branch_net [[[$driver getInst] findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $branch_net
      puts "clock tree: [$gate getName] moved from [$leaf_net getName] to [$branch_net getName]"
    }
  }
}

# Constraints again
# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# repair_design also keeps up the buffer tree that scan_en got at placement.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
