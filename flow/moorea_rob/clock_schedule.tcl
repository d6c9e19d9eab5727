# Clock schedule of the partitions against the top's registers

# Reference register arrival less the mean register arrival behind each partition clock pin, by
# corner and partition. clock_means gives each corner's transition:mean pairs.
proc partition_clock_offsets {instances clock_means} {
  set reference_spec [port_reference clk]
  if {[lsearch -exact $reference_spec -reference_pin] < 0} {
    error "clock schedule: no reference register of clk ($reference_spec)"
  }
  set reference [lindex $reference_spec end]
  set offsets {}
  dict for {corner means} $clock_means {
    lassign [rising_clk_arrival $reference $corner "clock schedule"] early late
    set reference_arrival [expr {($early + $late) / 2}]
    dict for {instance clock} [partition_clock_pins $instances $means $corner] {
      dict with clock {
        dict set offsets $corner $instance [expr {$reference_arrival - ($early + $late) / 2 - $mean}]
      }
    }
  }
  return $offsets
}

proc print_clock_offsets {offsets} {
  dict for {corner by_instance} $offsets {
    set line "clock schedule: $corner"
    dict for {instance offset} $by_instance {
      append line [format " %s %.1f" $instance $offset]
    }
    puts $line
  }
}

proc mean_offset {offsets corner} {
  set values [dict values [dict get $offsets $corner]]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Registers clocked with the partitions
# The exception store's offer registers take each partition's exception record over a few um of
# wire. Behind the schedule's delay buffers they would need hold cells on every record bit once
# the partitions lie more than about 28 ps ahead, so they stay on the partitions' side of the
# tree, aligned with the partitions' registers, and the record's hold does not follow the
# schedule.
set ::partition_side_registers {u_exception_store.offer_*}

proc partition_side_register {cell} {
  foreach pattern $::partition_side_registers {
    if {[string match $pattern [get_full_name $cell]]} {
      return 1
    }
  }
  return 0
}

# Mean rising clk arrival at the partition-side registers, less the reference register's
proc offer_clock_offsets {clock_means} {
  set reference [lindex [port_reference clk] end]
  set offsets {}
  dict for {corner means} $clock_means {
    lassign [rising_clk_arrival $reference $corner "clock schedule"] early late
    set reference_arrival [expr {($early + $late) / 2}]
    set total 0.0
    set count 0
    foreach cell [get_cells -hierarchical *] {
      if {![partition_side_register $cell]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      if {[llength $clock_pin] != 1} {
        continue
      }
      lassign [rising_clk_arrival $clock_pin $corner "clock schedule"] early late
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
    if {!$count} {
      error "clock schedule: no partition-side register matches $::partition_side_registers"
    }
    dict set offsets $corner [list $count [expr {$reference_arrival - $total / $count}]]
  }
  return $offsets
}

# Offsets of the partitions' registers ahead of the partition-side registers, by corner
proc print_offer_offsets {offsets offer_offsets} {
  dict for {corner by_instance} $offsets {
    lassign [dict get $offer_offsets $corner] count offer
    set line [format "clock schedule: %s %d partition-side registers at %.1f, partitions ahead of them by" $corner $count $offer]
    dict for {instance offset} $by_instance {
      append line [format " %s %.1f" $instance [expr {$offset - $offer}]]
    }
    puts $line
  }
}

# Clock tree loads that lead to partition clock pins only, to other sinks only, or to both
proc clock_cone_kind {pin partition_pins} {
  if {[get_full_name $pin] in $partition_pins} {
    return partition
  }
  set cell [get_cells -of_objects $pin]
  if {[partition_side_register $cell]} {
    return offer
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(BUF|INV)} $master]} {
    return top
  }
  set kinds {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      lappend kinds [clock_cone_kind $load $partition_pins]
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1} {
    return [lindex $kinds 0]
  }
  return mixed
}

# Loads of kind 'side' (top or partition) on every net of the tree where the partitions' branch
# and the top's part
proc schedule_loads {net side partition_pins} {
  set loads {}
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set kind [clock_cone_kind $load $partition_pins]
    if {$kind eq $side} {
      lappend loads $load
    } elseif {$kind eq "mixed"} {
      set cell [get_cells -of_objects $load]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set found [concat $found [schedule_loads [get_nets -of_objects $output] $side $partition_pins]]
      }
    }
  }
  if {[llength $loads]} {
    lappend found $loads
  }
  return $found
}

# Takes one delay buffer out of the tree, its loads back on its input net
proc remove_schedule_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getInst] getName] ne $name} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# The tree balances the partitions' registers against the top's only as closely as its skew
# limit lets it, and lands anywhere from 40 ps behind to 10 ps ahead from one build to the next.
# Delay buffers in front of the top's branches (or of the partitions', where the partitions lie
# too far ahead) then set the mean offset at FF to the target, and keep the mean offset at SS
# inside a window: the partition's maximum budgets count stated SS terms, and the partitions'
# own trees slow from FF to SS by more or less than the top's, depending on the build. So each
# step tries the three Vt flavors of three sizes, whose delays grow from FF to SS by different
# factors, measures each, and takes the one from which the best sequence of further steps,
# estimated with the delays just measured, ends nearest both targets.
set ::schedule_cells {}
foreach vt {SL L R} {
  foreach size {2 3 4} {
    lappend ::schedule_cells BUFx${size}_ASAP7_75t_$vt
  }
}

# The constraints are read again before each measurement, so that the reference register is the
# one that the stage's report will take
set ::schedule_refresh {}

proc schedule_measure {instances clock_means} {
  if {$::schedule_refresh ne ""} {
    uplevel #0 $::schedule_refresh
  }
  estimate_parasitics -placement
  partition_clock_offsets $instances $clock_means
}

# Cost of ending at a mean FF offset ff and SS offsets from low to high, 0 with the FF mean
# within 3 ps of its target and every SS offset inside the window
proc schedule_cost {ff low high target window} {
  lassign $window window_low window_high
  set cost [expr {max(0.0, abs($ff - $target) - 3.0)}]
  set cost [expr {$cost + max(0.0, $window_low - $low) + max(0.0, $high - $window_high)}]
  return $cost
}

# Least cost reachable with at most 'steps' more steps, each adding one of the measured deltas
proc schedule_outlook {state deltas steps target window} {
  set best [schedule_cost {*}$state $target $window]
  if {$steps == 0 || $best == 0.0} {
    return $best
  }
  foreach delta $deltas {
    set next [schedule_outlook [lmap value $state change $delta { expr {$value + $change} }] $deltas \
      [expr {$steps - 1}] $target $window]
    if {$next < $best} {
      set best $next
    }
  }
  return $best
}

# Mean FF offset and the least and greatest SS offsets
proc schedule_state {offsets} {
  set slow [dict values [dict get $offsets slow]]
  list [mean_offset $offsets fast] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow]
}

set ::schedule_round 0
proc schedule_partition_clocks {instances clock_means target window} {
  incr ::schedule_round
  set partition_pins [lmap instance $instances { string cat $instance /clk }]
  foreach buffer [get_cells -quiet clock_schedule_*] {
    unset_dont_touch $buffer
  }
  set root_net [get_nets -of_objects [get_ports clk]]
  set offsets [schedule_measure $instances $clock_means]
  print_clock_offsets $offsets
  set state [schedule_state $offsets]
  puts [format "clock schedule: target %.1f ps at FF and every partition from %.1f to %.1f ps at SS, now %.1f at FF and %.1f to %.1f at SS" \
    $target {*}$window {*}$state]
  set side [expr {$target > [lindex $state 0] ? "top" : "partition"}]
  set max_steps 8
  set step 0
  while {[schedule_cost {*}$state $target $window] > 0.0} {
    if {$step >= $max_steps} {
      error [format "clock schedule: still %.1f at FF and %.1f to %.1f ps at SS after %d steps" {*}$state $step]
    }
    set groups [schedule_loads $root_net $side $partition_pins]
    if {![llength $groups]} {
      error "clock schedule: no $side branch of the clock tree to delay"
    }
    # In shift the tester runs clk, hclk and tck in phase, so hclk and tck take the same delay
    # as the top's clk registers.
    if {$side eq "top"} {
      foreach clock {hclk tck} {
        lappend groups [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"]
      }
    }
    incr step
    set inserted {}
    set group_index 0
    foreach loads $groups {
      incr group_index
      lappend inserted [insert_buffer -buffer_cell [lindex $::schedule_cells 0] -load_pins $loads \
        -buffer_name clock_schedule_${::schedule_round}_${step}_$group_index \
        -net_name clock_schedule_${::schedule_round}_${step}_$group_index]
    }
    set trials {}
    foreach cell $::schedule_cells {
      foreach buffer $inserted {
        replace_cell $buffer $cell
      }
      lappend trials [list $cell [schedule_state [schedule_measure $instances $clock_means]]]
      puts [format "clock schedule: step %d tried %s, %.1f ps at FF and %.1f to %.1f ps at SS" $step $cell {*}[lindex $trials end 1]]
    }
    set deltas [lmap trial $trials { lmap value [lindex $trial 1] before $state { expr {$value - $before} } }]
    set best ""
    foreach trial $trials {
      lassign $trial cell trial_state
      set outlook [schedule_outlook $trial_state $deltas [expr {min(3, $max_steps - $step)}] $target $window]
      set here [schedule_cost {*}$trial_state $target $window]
      if {$best eq "" || $outlook < [lindex $best 2] || ($outlook == [lindex $best 2] && $here < [lindex $best 3])} {
        set best [list $cell $trial_state $outlook $here]
      }
    }
    lassign $best cell next_state outlook here
    # A step that leaves the offsets further from the targets than they were is taken out again
    set now [schedule_cost {*}$state $target $window]
    if {$here >= $now && $outlook >= $now} {
      foreach buffer $inserted {
        remove_schedule_buffer [get_full_name $buffer]
      }
      estimate_parasitics -placement
      puts [format "clock schedule: no step brings the offsets nearer, they stay %.1f at FF and %.1f to %.1f ps at SS" {*}$state]
      break
    }
    foreach buffer $inserted {
      replace_cell $buffer $cell
    }
    estimate_parasitics -placement
    set state $next_state
    puts [format "clock schedule: step %d puts %s in front of %d %s branches, now %.1f ps at FF and %.1f to %.1f ps at SS" \
      $step $cell [llength $inserted] $side {*}$state]
    set side [expr {$target > [lindex $state 0] ? "top" : "partition"}]
  }
  # Later repairs leave the delay buffers as they are
  foreach buffer [get_cells -quiet clock_schedule_*] {
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
  return [schedule_cost {*}$state $target $window]
}

# The partition-side registers sit where the tree put them, which can be 40 ps or more ahead of the
# partitions' registers at FF. Delay buffers in front of their branches bring their mean arrival
# to the partitions' mean within the same tolerance, so that the record's hold keeps its margin
# and their own paths into the top's registers lose no more than the schedule. The lead is taken
# between the two, so the schedule's later steps on the top's branches leave it as it is.
set ::offer_round 0
proc align_partition_side_registers {instances clock_means} {
  incr ::offer_round
  set partition_pins [lmap instance $instances { string cat $instance /clk }]
  # An earlier round's buffers take a new buffer in front of them
  foreach buffer [get_cells -quiet clock_offer_*] {
    unset_dont_touch $buffer
  }
  set root_net [get_nets -of_objects [get_ports clk]]
  set fast_means [dict create fast [dict get $clock_means fast]]
  set lead [partition_side_lead $instances $fast_means]
  puts [format "clock schedule: partition-side registers %.1f ps ahead of the partitions at FF" $lead]
  set cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  set tolerance 3.0
  set step 0
  while {$lead > $tolerance} {
    set groups [schedule_loads $root_net offer $partition_pins]
    if {![llength $groups]} {
      error "clock schedule: no branch of the partition-side registers to delay"
    }
    incr step
    set inserted {}
    set group_index 0
    foreach loads $groups {
      incr group_index
      lappend inserted [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
        -buffer_name clock_offer_${::offer_round}_${step}_$group_index -net_name clock_offer_${::offer_round}_${step}_$group_index]
    }
    set best ""
    foreach cell $cells {
      foreach buffer $inserted {
        replace_cell $buffer $cell
      }
      estimate_parasitics -placement
      set left [partition_side_lead $instances $fast_means]
      if {$best eq "" || abs($left) < abs([lindex $best 1])} {
        set best [list $cell $left]
      }
    }
    lassign $best cell left
    if {abs($left) >= abs($lead)} {
      foreach buffer $inserted {
        remove_schedule_buffer [get_full_name $buffer]
      }
      estimate_parasitics -placement
      puts [format "clock schedule: offer step %d would leave them %.1f ps ahead, so they stay %.1f ps ahead" $step $left $lead]
      break
    }
    foreach buffer $inserted {
      replace_cell $buffer $cell
    }
    puts [format "clock schedule: offer step %d puts %s in front of %d branches, they are %.1f ps ahead" \
      $step $cell [llength $inserted] $left]
    if {$step >= 8} {
      error "clock schedule: the partition-side registers are still [format %.1f $left] ps ahead after $step steps"
    }
    set lead $left
  }
  foreach buffer [get_cells -quiet clock_offer_*] {
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
  return $lead
}

# Mean lead of the partition-side registers over the partitions' registers, at the first corner given
proc partition_side_lead {instances clock_means} {
  set corner [lindex [dict keys $clock_means] 0]
  set offsets [dict get [schedule_measure $instances $clock_means] $corner]
  lassign [dict get [offer_clock_offsets $clock_means] $corner] count offer
  set partitions [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
  expr {$offer - $partitions}
}

# A delay buffer that the steps put in front of registers directly, where a leaf of the tree
# holds both kinds of sink, drives up to a leaf's registers. BUFx2 and BUFx3 there left 282
# register clock pins of one build over the 60 ps slew limit, so those take the BUFx4 of their
# flavor.
proc strengthen_leaf_delay_buffers {} {
  set count 0
  foreach buffer [get_cells -quiet {clock_schedule_* clock_offer_*}] {
    set master [get_property $buffer ref_name]
    if {![regexp {^BUFx[23]_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
      continue
    }
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    set leaf 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $load] ref_name]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      unset_dont_touch $buffer
      replace_cell $buffer BUFx4_ASAP7_75t_$flavor
      set_dont_touch $buffer
      incr count
    }
  }
  puts "clock schedule: $count delay buffers in front of registers take BUFx4"
  estimate_parasitics -placement
}
