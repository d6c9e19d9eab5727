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

# Clock tree loads that lead to partition clock pins only, to other sinks only, or to both
proc clock_cone_kind {pin partition_pins} {
  if {[get_full_name $pin] in $partition_pins} {
    return partition
  }
  set cell [get_cells -of_objects $pin]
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
    foreach buffer $inserted {
      replace_cell $buffer $cell
    }
    set scheduled [concat $scheduled $inserted]
    puts [format "clock schedule: step %d puts %s in front of %d %s branches, the mean is %.1f ps from the target" \
      $step $cell [llength $inserted] $side $left]
    if {abs($left) >= abs($gap)} {
      error "clock schedule: step $step brought the mean no nearer the target"
    }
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
