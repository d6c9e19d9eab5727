# Scan stitching of the top after placement

read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stitch_dir $::env(STITCH_DIR)

# Clock port and edge of a register, traced back through buffers, inverters and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  set inversions 0
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [list none 0]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match "ICG*" $master_name] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if { [string match "INV*" $master_name] } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none 0]
}

# Scan elements: every scan flop, and the TAP's reset flops, which get a scan mux
set elements [open $stitch_dir/elements.tsv w]
set scan_enable ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match "SDF*" $master_name] && ![string match "DFFASR*" $master_name] } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] clock inversions
  set edge [expr { ($inversions % 2 == 1) != [string match "SDFL*" $master_name] ? "fall" : "rise" }]

  # The TAP's tdo, instruction and start request flops change on the falling edge of tck, as
  # 1149.1 requires. In a chain they would take scan_in within half a shift cycle, or pass the
  # bit on within the cycle that brought it, so they stay out. The tdo pin shows tdo's value.
  if { $edge eq "fall" } {
    puts "stitch: [$inst getName] stays out of the chains (falling edge)"
    continue
  }

  # The two stages of each reset synchronizer stay out too. A chain through them would put
  # a scan mux between the first stage and the second, where the crossing check wants the
  # first stage to feed the second alone, and test_mode holds the reset off in every test
  # mode, so they have nothing to capture.
  if { [string match "DFFASR*" $master_name] && [string match "*reset_sync.stage*" [$inst getName]] } {
    puts "stitch: [$inst getName] stays out of the chains (reset synchronizer)"
    continue
  }
  lassign [$inst getLocation] x y
  puts $elements [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] $master_name \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $clock $edge]
  if { $scan_enable eq "" && [string match "SDF*" $master_name] } {
    set scan_enable [[$inst findITerm SE] getNet]
  }
}
close $elements

# Chain order from the scan ports at the outer corner
set port_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set start_x [expr { [$port_box xMin] / double($dbu) }]
set start_y [expr { [$port_box yMin] / double($dbu) }]
eval [exec python3 $::env(MOOREA_ROB_FLOW)/outline.py tcl --lef $::env(BANK_LEF)]
set plan_args [list --elements $stitch_dir/elements.tsv --start $start_x,$start_y \
  --outline $outline_arm_x,$outline_arm_y,$outline_die_x \
  --plan $stitch_dir/plan.tsv --chains $::env(CHAINS_JSON)]
if { $::env(PARTITION_CHAINS) ne "" } {
  lappend plan_args --partition-chains $::env(PARTITION_CHAINS)
}
puts [exec python3 $::env(MOOREA_ROB_FLOW)/scan_plan.py {*}$plan_args]

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    error "net $name exists already"
  }
  return $net
}

proc new_inst { master_name name x y } {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

# Output net of a flop, made where the flop drives nothing
proc output_net { inst } {
  set pin [$inst findITerm QN]
  if { [$pin getNet] eq "NULL" } {
    $pin connect [new_net "[$inst getName]_scan_out"]
  }
  return [$pin getNet]
}

proc connect_pin { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Inverted scan enable for the muxes in front of the TAP's reset flops
set scan_enable_inverted ""

set clock_nets [dict create]
foreach clock {clk hclk tck} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}

set banks [dict create]
foreach name {u_bank0 u_bank3} {
  dict set banks $name [$block findInst $name]
}

set lockups 0
set muxes 0
set port_buffers {}
set plan [open $stitch_dir/plan.tsv]
set previous_chain -1
# With STITCH_MOVES_ONLY the plan's moves are made and nothing is stitched, so that the spare
# cell stage sees the flops where the chains will want them
set moves_only [expr { [info exists ::env(STITCH_MOVES_ONLY)] && $::env(STITCH_MOVES_ONLY) }]
while { [gets $plan line] >= 0 } {
  lassign [split $line "\t"] chain kind name x y

  # Moves first: strays next to a flop of their clock, and a flop behind a long hop to its
  # middle. A flop that leaves its region (the flush stage) is taken out of it, or detailed
  # placement would put it straight back.
  if { $kind eq "move" } {
    set inst [$block findInst $name]
    set region [$inst getRegion]
    if { $region ne "NULL" } {
      $region removeInst $inst
    }
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    continue
  }
  if { $moves_only } {
    continue
  }

  # Chain start: the net that fed u_bank0's scan input now feeds the first element
  if { $chain != $previous_chain } {
    set bank_pin [[dict get $banks u_bank0] findITerm "scan_in\[$chain\]"]
    set chain_net [$bank_pin getNet]
    $bank_pin disconnect

    # The port's buffer now drives a flop next to it, and repair would take it out as idle
    set driver [$chain_net getFirstOutput]
    if { $driver ne "NULL" && [string match "BUF*" [[[$driver getInst] getMaster] getName]] } {
      lappend port_buffers [$driver getInst]
    }
    set previous_chain $chain
    set last_inst ""
  }

  if { $kind eq "flop" && [string match "scan_out_flop_*" $name] } {
    # Chain end: a rising-edge flop at the scan_out port takes the last partition's output.
    # It goes in ahead of the port's buffer, which keeps driving the port.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set driver [$port_net getFirstOutput]
    set driver_inst [$driver getInst]
    if { [string match "BUF*" [[$driver_inst getMaster] getName]] } {
      lappend port_buffers $driver_inst
      set driver [$driver_inst findITerm A]
      set tail_net [$driver getNet]
      set flop_net [new_net "scan_out_flop_${chain}_q"]
      $driver disconnect
      $driver connect $flop_net
    } else {
      set tail_net [new_net "scan_out_tail_$chain"]
      $driver disconnect
      $driver connect $tail_net
      set flop_net $port_net
    }
    set flop [new_inst SDFHx1_ASAP7_75t_R $name [expr { [$port_box xMin] / double($dbu) }] 1.5]
    foreach pin {D SI} {
      connect_pin $flop $pin $tail_net
    }
    connect_pin $flop SE $scan_enable
    connect_pin $flop CLK [dict get $clock_nets clk]
    connect_pin $flop QN $flop_net
    continue
  }

  if { $kind eq "partition" } {
    # Partition segments are chained by the netlist already; the top's lockup latch feeds u_bank0
    if { $name eq "u_bank0" } {
      [[dict get $banks u_bank0] findITerm "scan_in\[$chain\]"] connect $chain_net
    }
    continue
  }

  if { $kind eq "lockup" } {
    # Transparent while the launching clock is low, so the next domain samples the bit a
    # half cycle after it was launched
    set latch [new_inst DLLx1_ASAP7_75t_R "scan_lockup_${chain}_$lockups" $x $y]
    incr lockups
    connect_pin $latch D $chain_net
    connect_pin $latch CLK [dict get $clock_nets $name]
    set chain_net [new_net "[$latch getName]_q"]
    connect_pin $latch Q $chain_net
    set last_inst $latch
    continue
  }

  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "scan element $name not found"
  }
  if { [string match "DFFASR*" [[$inst getMaster] getName]] } {
    # Reset flop of the TAP: an AO22 in front selects the chain while scan_en is high
    if { $scan_enable_inverted eq "" } {
      lassign [$inst getLocation] x y
      set inverter [new_inst INVx2_ASAP7_75t_R scan_enable_inverter [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      connect_pin $inverter A $scan_enable
      set scan_enable_inverted [new_net scan_enable_inverted]
      connect_pin $inverter Y $scan_enable_inverted
    }
    lassign [$inst getLocation] x y
    set mux [new_inst AO22x1_ASAP7_75t_R "scan_mux_$muxes" [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    incr muxes
    set data_pin [$inst findITerm D]
    set data_net [$data_pin getNet]
    $data_pin disconnect
    connect_pin $mux A1 $data_net
    connect_pin $mux A2 $scan_enable_inverted
    connect_pin $mux B1 $chain_net
    connect_pin $mux B2 $scan_enable
    set mux_net [new_net "scan_mux_${muxes}_y"]
    connect_pin $mux Y $mux_net
    $data_pin connect $mux_net
  } else {
    # The swap left SI on the flop's own output
    connect_pin $inst SI $chain_net
  }
  set chain_net [output_net $inst]
  set last_inst $inst
}
close $plan
if { $moves_only } {
  detailed_placement
  check_placement -verbose
  write_db $stitch_dir/3_moved.odb
  write_def $stitch_dir/3_moved.def
  puts "stitch: moves only, written to $stitch_dir/3_moved.odb"
  exit
}

# Flops whose SI still loops to their own output are outside every chain
set unstitched 0
foreach inst [$block getInsts] {
  if { [string match "SDF*" [[$inst getMaster] getName]] } {
    set si [[$inst findITerm SI] getNet]
    set qn [[$inst findITerm QN] getNet]
    if { $si ne "NULL" && $si eq $qn } {
      incr unstitched
    }
  }
}
if { $unstitched > 0 } {
  error "$unstitched scan flops are left out of the chains"
}
puts "stitch: $lockups lockup latches, $muxes scan muxes"
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}

# Supplies of the new cells, then legal places
global_connect
detailed_placement
check_placement -verbose

write_db $stitch_dir/3_stitch.odb
write_def $stitch_dir/3_stitch.def
