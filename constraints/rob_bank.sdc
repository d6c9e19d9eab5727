# rob_bank partition constraints for the modes func, shift, capture and mbist (ps, fF)
#
# Sign-off names the mode in SIGNOFF_MODE. Without it (synthesis and layout) the
# functional clock is used and scan_en, test_mode and the BIST select stay free,
# so that every path of both SRAM port selections and the shift paths is repaired.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "rob_bank.sdc: unknown mode $mode"
}

# Port drivers are left out for the timing views, whose arcs would otherwise
# carry the clock port's driving cell (set SDC_PORT_DRIVERS=0).
set port_drivers 1
if {[info exists ::env(SDC_PORT_DRIVERS)]} {
  set port_drivers $::env(SDC_PORT_DRIVERS)
}

# Clock clk
# The speed grade gives the core clock's period in CLK_PERIOD_PS: 1066.7 at
# 937.5 MHz, 937.5 at 1,066.7 MHz. The build and each sign-off mode set it.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "rob_bank.sdc: CLK_PERIOD_PS (the speed grade's core clock period in ps) is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $clk_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# OCV
set early_derate 0.95
set_timing_derate -early $early_derate
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode pins
# The BIST select of the SRAM wrappers is the BIST engine's busy register. Its
# flop may drive only an inverted output (QN), which is held at the complement.
set select_pin [get_pins -quiet u_mbist.busy*/QN]
set select_off 1
if {![llength $select_pin]} {
  set select_pin [get_pins -quiet u_mbist.busy*/Q]
  set select_off 0
}
if {$mode in {func mbist} && [llength $select_pin] != 1} {
  error "rob_bank.sdc: expected one output of the BIST select register u_mbist.busy"
}

# test_mode is held only where it reaches a cell, since the partition's logic
# may not read it before scan is stitched.
set test_mode_loads [get_pins -quiet -of_objects [get_nets -quiet test_mode] -filter "direction == input"]
set test_ports [get_ports scan_en]
if {[llength $test_mode_loads]} {
  set test_ports [get_ports {scan_en test_mode}]
}
switch $mode {
  func {
    # Functional paths only: SRAM ports on the core logic, scan off
    set_case_analysis $select_off $select_pin
    set_case_analysis 0 $test_ports
  }
  mbist {
    # BIST paths only: SRAM ports on the BIST engine, scan off
    set_case_analysis [expr {1 - $select_off}] $select_pin
    set_case_analysis 0 $test_ports
  }
  shift {
    # Scan shift at 10 ns
    set_case_analysis 1 $test_ports
  }
  capture {
    # At-speed capture with the scan flops on their functional inputs
    set_case_analysis 0 [get_ports scan_en]
    if {[llength $test_mode_loads]} {
      # test_mode holds the synchronized resets off
      set_case_analysis 1 [get_ports test_mode]
    }
  }
}

# Drivers and loads
# No driver or load is given for the partition's ports, so a kit buffer of
# drive 4 stands for the top's repeater and 3 fF for the channel wire and the
# next buffer's input.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets
# Every budget counts from the mean clock arrival at the registers. The worst
# of the four placements sets each one (see the derivation in the plan):
#   dispatch and free list: top budget 430 + 130 um of buffered wire from the
#     notch edge to u_bank2's far pins at 1.24 ps/um, rounded to 600
#   writeback: top budget 530 + 12 um channel and the top's port buffer, 550
#   window outputs: the gather loop leaves the partition 120 ps from its clock
#     to the pin, so the period less 32 and 120 (915 at 937.5 MHz, 786 at
#     1,066.7 MHz)
#   other top inputs: top register clock to output, 85 um of wire and the
#     fan-out to four partitions, 300
#   other top outputs: the partition keeps 300 ps, so the period less 32 and
#     300 (735 and 606)
# Budgets that follow the period are rounded to the ps.
#
# The top's tree clocks the partitions' registers clock_schedule ps ahead of
# its own reference register at FF, so that the feed-through inputs reach them
# with room for hold. The top's clock-tree stage reads this value as its target.
set clock_schedule 20

# At SS the offset differs by partition and grows with the tree's slow-corner
# delay, so the maximum budgets take stated SS terms of their own. The top
# launches later by the offset, so every at-speed maximum input delay rises by
# the greatest offset, and captures later by it, so every maximum output delay
# falls by the least. Layouts L and M measured 19.8 to 26.6 ps at SS. The
# top's reference register and the trees' growth from FF to SS moved the SS
# offsets from one build to the next at the same FF schedule, and a first
# build of layout N read 37.1 ps, so the input term keeps 18 ps beyond L and
# M and the output term 10 ps, each rounded outward. The top's clock-tree
# stage keeps every partition between the two, and flat timing fails where a
# measured SS offset lies outside them.
set schedule_input_ss 45
set schedule_output_ss 9

# The exception record goes only to the exception store's offer registers,
# which the top clocks on the partitions' side of the schedule, at the
# partitions' mean arrival at FF, so that the record's short wires keep their
# hold whatever the schedule. At SS the partitions' own trees are the slower,
# which left the offer registers up to 34.4 ps ahead of them on the first
# builds of both grades. The term keeps 4 ps beyond that, rounded outward.
set schedule_offer_ss -40
set window_budget [expr {round($clk_period - 32 - 120)}]
set top_output_budget [expr {round($clk_period - 32 - 300)}]
set scan_out_budget [expr {round($clk_period - 32 - $clk_period / 2.0 - 300)}]
set dispatch_inputs [get_ports {dispatch_valid dispatch_group* dispatch_uop_valid* dispatch_uop0* dispatch_uop1*}]
set dispatch_outputs [get_ports {dispatch_ready freelist_*}]
set writeback_inputs [get_ports writeback_p*]
set window_outputs [get_ports window_*]
set top_inputs [get_ports {core_reset retire_* flush_active walk_valid walk_group* walk_member exception_ack_* mbist_start}]
set top_outputs [get_ports {walk_hold walk_busy mbist_done mbist_fail*}]
set exception_outputs [get_ports {exception_valid exception_group* exception_slot exception_cause* exception_address* exception_id*}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

# Hold budgets
# The feed-through inputs keep the top's own minimum of 0, since its port and
# wire add almost nothing. The inputs launched by the top's registers arrive
# later by their clock-to-output and wire, and scan_in by half a cycle from
# its lockup latch, so each group keeps the shortest arrival that flat timing
# showed at FF over three layouts, less at least 10 ps.
# Flat timing holds the top's arrivals to these budgets (group, ports, ps).
set hold_budgets {
  feed_through {dispatch_valid dispatch_group* dispatch_uop_valid* dispatch_uop0* dispatch_uop1* writeback_p* scan_en test_mode} 0
  exception_ack {exception_ack_*} 40
  retire_walk_fields {retire_group* walk_group* walk_member} 40
  strobes {retire_valid walk_valid flush_active mbist_start} 60
  core_reset {core_reset} 120
  scan_in {scan_in*} 300
}
foreach {group ports budget} $hold_budgets {
  set_input_delay {*}$outside -min $budget [get_ports $ports]
}
set_output_delay {*}$outside -min 0 [all_outputs]

if {$mode eq "shift"} {
  # Every port has half of the 10 ns shift period outside. scan_in comes from
  # the previous segment's lockup latch, which opens on the falling edge, and
  # scan_out leaves the next level its own wire and setup before the rising edge.
  set_input_delay {*}$outside -max 5000 [delete_from_list $data_inputs [get_ports scan_in*]]
  set_input_delay {*}$outside -max 5500 [get_ports scan_in*]
  set_output_delay {*}$outside -max 5000 [delete_from_list [all_outputs] $scan_outputs]
  set_output_delay {*}$outside -max 4000 $scan_outputs
} else {
  # Output budgets in the layout
  # The layout's reference register may be one of the registers that launch the
  # outputs, and the timer then takes back the derates of their common clock path
  # (37.8 ps at window_base[0] on layout K). The top's capture register shares no
  # buffer with them, so after the tree the layout counts the output budgets from
  # the mean arrival at SS as a number, early-derated as a capture clock would be.
  set outside_max $outside
  set capture_mean 0
  if {$mode eq "flow" && [llength $outside] > 2} {
    set outside_max [list -clock clk]
    set capture_mean [expr {$early_derate * [mean_clock_arrival clk WC]}]
  }
  set_input_delay {*}$outside -max [expr {600 + $schedule_input_ss}] $dispatch_inputs
  set_output_delay {*}$outside_max -max [expr {600 - $schedule_output_ss - $capture_mean}] $dispatch_outputs
  set_input_delay {*}$outside -max [expr {550 + $schedule_input_ss}] $writeback_inputs
  set_output_delay {*}$outside_max -max [expr {$window_budget - $schedule_output_ss - $capture_mean}] $window_outputs
  set_input_delay {*}$outside -max [expr {300 + $schedule_input_ss}] $top_inputs
  set_output_delay {*}$outside_max -max [expr {$top_output_budget - $schedule_output_ss - $capture_mean}] $top_outputs
  set_output_delay {*}$outside_max -max [expr {$top_output_budget - $schedule_offer_ss - $capture_mean}] $exception_outputs

  # The scan ports only switch in shift, and the tester strobes scan_out in
  # shift only. At speed scan_out still gets a budget: it leaves from a lockup
  # latch that opens on the falling edge, so the partition keeps half the
  # cycle and 300 ps, and the period less 32, half the period and 300 is left
  # outside (201 at 937.5 MHz, 137 at 1,066.7 MHz).
  set_input_delay {*}$outside -max [expr {300 + $schedule_input_ss}] $scan_inputs
  set_output_delay {*}$outside -max [expr {$scan_out_budget - $schedule_output_ss}] $scan_outputs
}
