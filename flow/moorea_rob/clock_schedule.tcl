# Clock schedule of the partitions against the top's registers

# Reference register arrival less the mean register arrival behind each partition clock pin, by
# corner and partition. clock_means gives each corner's transition:mean pairs.
proc partition_clock_offsets {instances clock_means} {
  set reference [lindex [port_reference clk] end]
  if {![string match *CLK [get_full_name $reference]]} {
    error "clock schedule: no reference register of clk"
  }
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
# limit lets it, and lands a few ps either way from one build to the next. A delay buffer in
# front of the top's branches (or of the partitions', where the partitions lie too far ahead)
# then sets the mean offset at FF to the target. Each step takes the buffer size that comes
# nearest, and steps stop once the mean lies within about half the shortest step. The buffers
# are SLVT, whose delay grows least from FF to SS, because the offset at SS costs setup.
proc schedule_partition_clocks {instances clock_means target} {
  set partition_pins [lmap instance $instances { string cat $instance /clk }]
  set root_net [get_nets -of_objects [get_ports clk]]
  set offsets [partition_clock_offsets $instances $clock_means]
  print_clock_offsets $offsets
  set gap [expr {$target - [mean_offset $offsets fast]}]
  puts [format "clock schedule: target %.1f ps at FF, mean %.1f ps" $target [mean_offset $offsets fast]]
  set side [expr {$gap > 0 ? "top" : "partition"}]
  set cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  set tolerance 3.0
  set step 0
  set scheduled {}
  while {abs($gap) > $tolerance} {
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
      lappend inserted [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads \
        -buffer_name clock_schedule_${step}_$group_index -net_name clock_schedule_${step}_$group_index]
    }
    set best ""
    foreach cell $cells {
      foreach buffer $inserted {
        replace_cell $buffer $cell
      }
      estimate_parasitics -placement
      set trial [partition_clock_offsets $instances $clock_means]
      set left [expr {$target - [mean_offset $trial fast]}]
      if {$best eq "" || abs($left) < abs([lindex $best 1])} {
        set best [list $cell $left $trial]
      }
    }
    lassign $best cell left offsets
    # A step that overshoots further than the last one left is taken out again, and the
    # schedule stays where the last step put it.
    if {abs($left) >= abs($gap)} {
      foreach buffer $inserted {
        remove_schedule_buffer [get_full_name $buffer]
      }
      estimate_parasitics -placement
      puts [format "clock schedule: step %d would leave the mean %.1f ps from the target, so the mean stays %.1f ps from it" \
        $step $left $gap]
      break
    }
    foreach buffer $inserted {
      replace_cell $buffer $cell
    }
    set scheduled [concat $scheduled $inserted]
    puts [format "clock schedule: step %d puts %s in front of %d %s branches, the mean is %.1f ps from the target" \
      $step $cell [llength $inserted] $side $left]
    if {$step >= 8} {
      error "clock schedule: the mean is still [format %.1f $left] ps from the target after $step steps"
    }
    if {$left * $gap < 0} {
      break
    }
    set gap $left
  }
  # Later repairs leave the delay buffers as they are
  foreach buffer $scheduled {
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
}

# The partition-side registers sit where the tree put them, which can be 15 ps or more ahead of the
# partitions' registers at FF. Delay buffers in front of their branches bring their mean arrival
# to the partitions' mean within the same tolerance, so that the record's hold keeps its margin
# and their own paths into the top's registers lose no more than the schedule.
proc align_partition_side_registers {instances clock_means} {
  set partition_pins [lmap instance $instances { string cat $instance /clk }]
  set root_net [get_nets -of_objects [get_ports clk]]
  set fast_means [dict create fast [dict get $clock_means fast]]
  set lead [partition_side_lead $instances $fast_means]
  puts [format "clock schedule: partition-side registers %.1f ps ahead of the partitions at FF" $lead]
  set cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  set tolerance 3.0
  set step 0
  set aligned {}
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
        -buffer_name clock_offer_${step}_$group_index -net_name clock_offer_${step}_$group_index]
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
    set aligned [concat $aligned $inserted]
    puts [format "clock schedule: offer step %d puts %s in front of %d branches, they are %.1f ps ahead" \
      $step $cell [llength $inserted] $left]
    if {$step >= 8} {
      error "clock schedule: the partition-side registers are still [format %.1f $left] ps ahead after $step steps"
    }
    set lead $left
  }
  foreach buffer $aligned {
    set_dont_touch $buffer
  }
  estimate_parasitics -placement
}

# Mean lead of the partition-side registers over the partitions' registers, at the first corner given
proc partition_side_lead {instances clock_means} {
  set corner [lindex [dict keys $clock_means] 0]
  set offsets [dict get [partition_clock_offsets $instances $clock_means] $corner]
  lassign [dict get [offer_clock_offsets $clock_means] $corner] count offer
  set partitions [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
  expr {$offer - $partitions}
}
