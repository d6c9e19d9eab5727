# moorea_rob top constraints for the modes func, shift, capture and mbist (ps, fF)
#
# Sign-off names the mode in SIGNOFF_MODE. Without it (synthesis and layout) the
# functional clocks are used and scan_en, test_mode and the BIST select stay
# free. The partitions are timed by their own views.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift capture mbist}} {
  error "moorea_rob.sdc: unknown mode $mode"
}

# Port drivers are left out for timing views (set SDC_PORT_DRIVERS=0).
set port_drivers 1
if {[info exists ::env(SDC_PORT_DRIVERS)]} {
  set port_drivers $::env(SDC_PORT_DRIVERS)
}

# Clocks
# The speed grade gives the core clock's period in CLK_PERIOD_PS: 1066.7 at
# 937.5 MHz, 937.5 at 1,066.7 MHz. The build and each sign-off mode set it.
if {![info exists ::env(CLK_PERIOD_PS)]} {
  error "moorea_rob.sdc: CLK_PERIOD_PS (the speed grade's core clock period in ps) is not set"
}
set clk_period $::env(CLK_PERIOD_PS)
# In shift the tester runs all three clocks at 10 ns in phase, so they are
# timed as one synchronous set and the crossing bounds below stay out.
if {$mode eq "shift"} {
  set periods {clk 10000 hclk 10000 tck 10000}
} else {
  set periods [list clk $clk_period hclk 2500 tck 20000]
}
dict for {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Mode pins
# The BIST select of the SRAM wrappers is the BIST engine's busy register. Its
# flop may drive only an inverted output (QN), which is held at the complement.
set select_pin [get_pins -quiet u_mbist_engine.busy*/QN]
set select_off 1
if {![llength $select_pin]} {
  set select_pin [get_pins -quiet u_mbist_engine.busy*/Q]
  set select_off 0
}
if {$mode in {func mbist} && [llength $select_pin] != 1} {
  error "moorea_rob.sdc: expected one output of the BIST select register u_mbist_engine.busy"
}
switch $mode {
  func {
    # Functional paths only: SRAM ports on the core logic, scan off
    set_case_analysis $select_off $select_pin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  mbist {
    # BIST paths only: SRAM ports on the BIST engine, scan off
    set_case_analysis [expr {1 - $select_off}] $select_pin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  shift {
    # Scan shift at 10 ns, resets held off by test_mode
    set_case_analysis 1 [get_ports {scan_en test_mode}]
  }
  capture {
    # At-speed capture with the scan flops on their functional inputs
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Drivers and loads
# No driver or load is given for the top's ports, so a kit buffer of drive 4
# stands for the neighbour's driver and 3 fF for a short wire and its input.
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
# Flat timing of both levels names the reference register of each clock in
# ::top_reference, chosen among the top's own registers as here, since there
# the partitions' registers are timed too.
proc port_reference {clock} {
  if {[info exists ::top_reference] && [dict exists $::top_reference $clock]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::top_reference $clock]]]
  }
  return [at_mean_arrival $clock]
}
set clk_outside [port_reference clk]
set hclk_outside [port_reference hclk]
set tck_outside [port_reference tck]

# Ports
# Budgets are the specification's and count from the mean clock arrival at the
# registers.
set core_inputs [get_ports {dispatch_valid dispatch_mask* dispatch_pc* dispatch_c*_valid dispatch_c*_group* dispatch_c*_uop_valid* dispatch_c*_uop0* dispatch_c*_uop1* writeback_*}]
set core_outputs [get_ports {dispatch_ready dispatch_group* dispatch_c*_ready freelist_* flush_*}]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  # Every port has half of the 10 ns shift period outside
  set_input_delay {*}$clk_outside -min 0 [concat $core_inputs $scan_inputs]
  set_input_delay {*}$clk_outside -max 5000 [concat $core_inputs $scan_inputs]
  set_output_delay {*}$clk_outside -min 0 [concat $core_outputs $scan_outputs]
  set_output_delay {*}$clk_outside -max 5000 [concat $core_outputs $scan_outputs]
  set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
  set_input_delay {*}$hclk_outside -max 5000 $ahb_inputs
  set_output_delay {*}$hclk_outside -min 0 $ahb_outputs
  set_output_delay {*}$hclk_outside -max 5000 $ahb_outputs
  set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
  set_input_delay {*}$tck_outside -max 5000 [get_ports {tms tdi}]
  set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]
  set_output_delay {*}$tck_outside -clock_fall -max 5000 [get_ports tdo]
} else {
  # Dispatch, writeback, free list and flush on clk
  set_input_delay {*}$clk_outside -min 0 $core_inputs
  set_input_delay {*}$clk_outside -max 430 [get_ports {dispatch_valid dispatch_mask* dispatch_pc* dispatch_c*_valid dispatch_c*_group* dispatch_c*_uop_valid* dispatch_c*_uop0* dispatch_c*_uop1*}]
  set_input_delay {*}$clk_outside -max 530 [get_ports writeback_*]
  set_output_delay {*}$clk_outside -min 0 $core_outputs
  set_output_delay {*}$clk_outside -max 430 [get_ports {dispatch_ready dispatch_group* dispatch_c*_ready freelist_*}]
  set_output_delay {*}$clk_outside -max 580 [get_ports flush_*]

  # AHB-Lite on hclk
  set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
  set_input_delay {*}$hclk_outside -max 1125 $ahb_inputs
  set_output_delay {*}$hclk_outside -min 0 $ahb_outputs
  set_output_delay {*}$hclk_outside -max 1125 $ahb_outputs

  # TAP on tck
  set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
  set_input_delay {*}$tck_outside -max 10000 [get_ports {tms tdi}]
  # tdo launches on the falling edge of tck, so its delay counts from the
  # falling edge. The 10 ns then make it valid at the next rising edge, where
  # the next device samples it. Counted from the rising edge, the budget would
  # ask for tdo half a period before it is launched.
  set_output_delay {*}$tck_outside -clock_fall -min 0 [get_ports tdo]
  set_output_delay {*}$tck_outside -clock_fall -max 10000 [get_ports tdo]

  # Scan ports switch in shift only. At speed they settle within the cycle:
  # the tester strobes scan_out in shift, from a rising-edge flop.
  set_input_delay {*}$clk_outside -min 0 $scan_inputs
  set_input_delay {*}$clk_outside -max 300 $scan_inputs
  set_output_delay {*}$clk_outside -min 0 $scan_outputs
  set_output_delay {*}$clk_outside -max 300 $scan_outputs
}

# Scan controls in layout
# In the flow mode scan_en and test_mode stay free, so that shift paths get hold repair.
# They change only while the tester shifts at 10 ns, so their setup is given nine core
# cycles there (the sign-off modes hold them by case analysis or time them at 10 ns).
if {$mode eq "flow"} {
  # scan_en and test_mode: setup over nine core cycles
  set_multicycle_path -setup 9 -from [get_ports {scan_en test_mode}]
  # scan_en and test_mode: hold kept on the launching edge
  set_multicycle_path -hold 8 -from [get_ports {scan_en test_mode}]
}

# Asynchronous resets
# rst_n enters a two-stage synchronizer, and trst_n (with rst_n) clears the
# TAP's flops directly. Each is bounded by the fastest clock it reaches,
# without a hold check, because the synchronizer takes the release. hresetn
# is released in step with hclk and is timed with the AHB inputs above.

# The ports are clocked only to start a path. rst_n counts on clk, since the
# TAP's clears that it reaches are bounded more loosely by the same figure.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$tck_outside 0 [get_ports trst_n]

# rst_n into clk's reset synchronizer and the TAP request flops' clears
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [dict get $periods clk]
# rst_n: no hold check across the asynchronous release
set_false_path -hold -from [get_ports rst_n]
# trst_n into the clears of the TAP state and instruction registers
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [dict get $periods tck]
# trst_n: no hold check across the asynchronous release
set_false_path -hold -from [get_ports trst_n]

# AHB request into clk in shift
# In shift the clocks run in phase, so the request fields (hclk) reach the clk-side
# receivers of the qualified crossing with a hold check against a clk tree some 250 ps
# later than hclk's. Those receivers are scan flops, and scan_en = 1 makes every one of
# them capture SI, so a change at D is never captured while shifting. We drop the hold
# check at their D pins alone, from hclk only. SI keeps its check, so the chain through
# them is still timed, and capture and the functional modes keep the crossing bounds.
if {$mode eq "shift"} {
  set request_receivers [get_cells {u_ahb.response_data* u_ahb.clear_command* u_ahb.mbist_command*}]
  foreach cell $request_receivers {
    if {![string match "SDFH*" [get_property $cell ref_name]]} {
      error "moorea_rob.sdc: [get_full_name $cell] is not a scan flop, so its D is captured in shift"
    }
  }
  # Hold from hclk to the D pins of the request's receivers: not captured in shift
  set_false_path -hold -from [get_clocks hclk] -to [get_pins -of_objects $request_receivers -filter "name == D"]
}

# Crossings
# The functional clocks are asynchronous. Every crossing is a handshake or a
# two-stage synchronizer, so its data is bounded by the faster clock's period
# and has no hold check.
if {$mode ne "shift"} {
  # AHB request toggle, its held address and data, and the AHB reset into clk
  set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
  # hclk to clk: synchronized, no hold check
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
  # Acknowledge toggle, read data and core reset state into hclk
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
  # clk to hclk: synchronized, no hold check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
  # TAP MBIST start request and the status acknowledge toggle into clk
  set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
  # tck to clk: synchronized, no hold check
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  # MBIST status request toggle and its held word into tck
  set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
  # clk to tck: synchronized or held under the handshake, no hold check
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
