# Partition hold budgets at the top

# The partition SDC's hold_budgets list: group, port patterns and budget in ps
# Flat timing writes the budgets into its report for scripts/hold_contract.py, so this proc is
# the list's only reader.
proc partition_hold_budgets {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq "" && ![string match "set hold_budgets *" $line]} continue
    append command $line "\n"
    if {[info complete $command]} break
  }
  if {$command eq "" || ![info complete $command]} {
    error "$path: no complete 'set hold_budgets' list"
  }
  set budgets [lindex $command 2]
  if {![llength $budgets] || [llength $budgets] % 3} {
    error "$path: hold_budgets is not a list of group, port patterns and budget"
  }
  set groups {}
  foreach {group patterns budget} $budgets {
    if {$group in $groups} {
      error "$path: hold_budgets names $group twice"
    }
    lappend groups $group
    if {![llength $patterns]} {
      error "$path: hold_budgets gives $group no ports"
    }
    if {![string is double -strict $budget]} {
      error "$path: budget of $group is not a number: $budget"
    }
  }
  return $budgets
}

# Mean clock arrival at the partition's registers after its clock pin, at a transition there, from
# the pairs "transition:mean,..." (ps) that its FF timing-view session writes (rob_bank_FF.clock_mean)
proc partition_clock_mean {means transition} {
  set points {}
  foreach pair [split $means ,] {
    lassign [split $pair :] at mean
    if {[llength [split $pair :]] != 2 || ![string is double -strict $at] || ![string is double -strict $mean]} {
      error "partition hold: clock means are not transition:mean pairs: '$means'"
    }
    if {[llength $points] && $at <= [lindex $points end-1]} {
      error "partition hold: clock mean transitions do not rise: '$means'"
    }
    lappend points $at $mean
  }
  if {[llength $points] < 4} {
    error "partition hold: fewer than two clock means: '$means'"
  }
  if {$transition < [lindex $points 0] || $transition > [lindex $points end-1]} {
    error "partition hold: clock pin transition $transition ps lies outside the clock means' [lindex $points 0] to [lindex $points end-1] ps"
  }
  foreach {at mean} [lrange $points 0 end-2] {next_at next_mean} [lrange $points 2 end] {
    if {$transition <= $next_at} {
      return [expr {$mean + ($next_mean - $mean) * ($transition - $at) / ($next_at - $at)}]
    }
  }
}

# Early and late arrival of clk's rising edge at a pin (ps)
proc rising_clk_arrival {pin corner context} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "$context: no rising clk arrival at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# Rising clk arrival (early, late) and transition at each partition's clock pin, and the mean
# register arrival behind it at that transition. The mean is taken at the pin's own transition,
# since the view session drives the pin with none.
proc partition_clock_pins {instances clock_means corner} {
  set pins {}
  foreach instance $instances {
    set pin [get_pins $instance/clk]
    lassign [rising_clk_arrival $pin $corner "partition hold"] early late
    with_output_to_variable text { report_slews -scene $corner $pin }
    if {![regexp {\^ ([\d.]+):([\d.]+)} $text -> early_transition late_transition]} {
      error "partition hold: no rising transition at $instance/clk at $corner"
    }
    set transition [expr {($early_transition + $late_transition) / 2}]
    dict set pins $instance [dict create early $early late $late transition $transition \
      mean [partition_clock_mean $clock_means $transition]]
  }
  return $pins
}

# The partition is signed off with each input group arriving no earlier than its budget after
# the mean clock arrival at its registers. Its timing view asks only for what its own paths
# need, which can be less, so the top's hold repair alone would not keep the budgets. Each
# partition pin of a group therefore gets a minimum delay on top of the view's hold check, so
# that the check asks for the budget and a margin at the fast corner; hold repair then meets
# the budgets. clock_means gives the mean clock arrival at the partition's registers after its
# clock pin at FF, by the transition at that pin.
proc hold_partition_budgets {sdc clock_means margin {corner fast}} {
  set instances {u_bank0 u_bank1 u_bank2 u_bank3}
  # Pins expected without a hold check. rob_bank reads no test_mode (the top holds core_reset
  # off in test mode), and its timing views have no check there. Any other pin without a check
  # would also go without its minimum delay, and fails the stage.
  set unchecked_ports {test_mode}
  set expected {}
  foreach instance $instances {
    foreach port $unchecked_ports {
      lappend expected $instance/$port
    }
  }

  # Registers behind each clock pin
  # The view's check counts from the late arrival at the clock pin, and flat timing counts the
  # budgets from the registers' arrival midway between early and late.
  set behind [partition_clock_pins $instances $clock_means $corner]
  dict for {instance clock} $behind {
    dict with clock {
      dict set behind $instance offset [expr {$mean - ($late - $early) / 2}]
      puts [format "partition hold: %s/clk arrives at %.1f to %.1f ps with a %.1f ps transition, its registers %.1f ps later on average" \
        $instance $early $late $transition $mean]
    }
  }

  set constrained 0
  set largest 0.0
  set pins 0
  set falling 0
  set unchecked {}
  foreach {group patterns budget} [partition_hold_budgets $sdc] {
    foreach instance $instances {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          if {[get_property $pin direction] ne "input"} continue
          incr pins
          set name [get_full_name $pin]
          # The view's hold checks of a rising and a falling input differ by up to 14 ps, so each
          # edge gets its own minimum delay, and neither edge is held short of the budget.
          set checks {}
          set launch_falls 0
          foreach edge {rise fall} {
            with_output_to_variable text {
              report_checks -path_delay min -corner $corner -${edge}_to $pin -format full_clock_expanded -digits 3
            }
            if {![regexp {(-?[\d.]+)\s+data required time} $text -> required]} continue
            # A minimum delay counts from the launching edge. The scan inputs come from lockup
            # latches that open on the falling edge, half a cycle after the edge that the budgets
            # count from, so they are left to flat timing's check.
            if {[regexp {Startpoint:.*?data arrival time} $text launch] && [string match "*(fall edge)*" $launch]} {
              set launch_falls 1
            }
            set clock_pin [string map {. \\.} $instance/clk]
            if {![regexp -line "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+) \[\\^v\] $clock_pin " $text -> clock_arrival]} {
              error "partition hold: no arrival of $instance/clk in the hold check of $name"
            }
            if {abs($clock_arrival - [dict get $behind $instance late]) > 0.01} {
              error "partition hold: the hold check of $name has $instance/clk at $clock_arrival ps, not at its late arrival"
            }
            dict set checks $edge [expr {$required - $clock_arrival}]
          }
          if {![dict size $checks]} {
            if {$name in $expected} {
              puts "partition hold: $name has no hold check at $corner, as listed"
            } else {
              puts "partition hold: $name has no hold check at $corner, and is not listed"
            }
            lappend unchecked $name
            continue
          }
          if {$launch_falls} {
            incr falling
            continue
          }
          # The view's check asks for required - clock_arrival after the clock pin; the
          # budget asks for the registers' mean arrival, the budget and the margin.
          set held 0
          dict for {edge check} $checks {
            set extra [expr {[dict get $behind $instance offset] + $budget + $margin - $check}]
            if {$extra > 0} {
              set_min_delay [format %.1f $extra] -${edge}_to $pin
              set held 1
              set largest [expr {max($largest, $extra)}]
            }
          }
          incr constrained $held
        }
      }
    }
  }
  if {!$pins} {
    error "partition hold: no partition pin matches the budget groups"
  }
  puts [format "partition hold: %d of %d partition inputs get a minimum delay, at most %.1f ps; %d launched on the falling edge left out" \
    $constrained $pins $largest $falling]

  set lost {}
  foreach name $unchecked {
    if {$name ni $expected} { lappend lost $name }
  }
  set checked {}
  foreach name $expected {
    if {$name ni $unchecked} { lappend checked $name }
  }
  if {[llength $lost]} {
    error "partition hold: [llength $lost] partition inputs have no hold check at $corner, so no minimum delay: [join $lost {, }]"
  }
  if {[llength $checked]} {
    error "partition hold: [join $checked {, }] listed as having no hold check, but checked at $corner or in no budget group"
  }
}

