# SRAM clock gates and timing repair behind the clock tree of rob_bank, at SS and FF

# SRAM clock gates one level up
# The tree builder balances each SRAM clock gate as a sink of the register tree, but
# the gate and the buffer behind it come on top, so the SRAM clocks arrive about 20 ps
# after the registers that write them, and the 50 ps hold of the SRAM's pins took
# two or three buffers at every write data pin. Each gate therefore moves from its
# leaf net to the net that drives that leaf buffer.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set source ""
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set source [$driver getInst]
        }
      }
      if {$source eq ""} {
        error "clock tree: no clock gate drives [$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[string match ICG* [[$source getMaster] getName]]} {
        lappend gates $source
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
}
foreach gate [lsort -unique $gates] {
  set clock_pin [$gate findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set leaf ""
  foreach driver [$leaf_net getITerms] {
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set leaf [$driver getInst]
    }
  }
  if {$leaf eq ""} {
    error "clock tree: [$gate getName] is not behind a tree buffer"
  }
  set branch_net [[$leaf findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $branch_net
  puts "clock tree: [$gate getName] moved from [$leaf_net getName] to [$branch_net getName]"

  # A leaf that drove SRAM gates alone now drives nothing, and goes.
  if {[llength [$leaf_net getITerms]] == 1} {
    puts "clock tree: [$leaf getName] drives nothing now and is removed"
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}

# Clock input buffer
# The tree's root lies deep inside the partition, so the clock pin would carry the whole route
# to it (about 11 fF). The top times its leaf buffer against that load lumped at the pin, where
# the route's resistance hides most of it, so the partition's clock comes about 2 ps later in the
# top's count than in flat timing. A buffer at the pin keeps the route inside the partition's
# view and leaves the top one input pin.
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net clk -buffer_name clock_input -net_name clock_input \
  -location [list [expr {[$pin_box xMin] / double($dbu) + 0.4}] [expr {[$pin_box yMin] / double($dbu) - 1.5}]]]
set_dont_touch $clock_buffer
detailed_placement
puts "clock tree: [get_full_name $clock_buffer] drives the tree from the clock pin"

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
