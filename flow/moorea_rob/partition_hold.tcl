# Partition hold budgets at the top

# The partition SDC's hold_budgets list: group, port patterns and budget in ps
proc partition_hold_budgets {path} {
  set command ""
  foreach line [split [read [open $path]] "\n"] {
    if {$command eq "" && ![string match "set hold_budgets *" $line]} continue
    append command $line "\n"
    if {[info complete $command]} {
      return [lindex $command 2]
    }
  }
  error "$path: no complete 'set hold_budgets' list"
}

# The partition is signed off with each input group arriving no earlier than its budget after
# the mean clock arrival at its registers. Its timing view asks only for what its own paths
# need, which can be less, so the top's hold repair alone would not keep the budgets. Each
# partition pin of a group therefore gets a minimum delay on top of the view's hold check, so
# that the check asks for the budget and a margin at the fast corner; hold repair then meets
# the budgets. internal_latency is the mean clock arrival at the partition's registers from its
# clock pin at FF, as its FF timing-view session writes it (rob_bank_FF.clock_mean).
proc hold_partition_budgets {sdc internal_latency margin {corner fast}} {
  set constrained 0
  set largest 0.0
  set pins 0
  set falling 0
  foreach {group patterns budget} [partition_hold_budgets $sdc] {
    foreach instance {u_bank0 u_bank1 u_bank2 u_bank3} {
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern] {
          if {[get_property $pin direction] ne "input"} continue
          incr pins
          set name [get_full_name $pin]
          with_output_to_variable text {
            report_checks -path_delay min -corner $corner -to $pin -format full_clock_expanded -digits 3
          }
          if {![regexp {(-?[\d.]+)\s+data required time} $text -> required]} {
            puts "partition hold: $name has no hold check at $corner"
            continue
          }
          # A minimum delay counts from the launching edge. The scan inputs come from lockup
          # latches that open on the falling edge, half a cycle after the edge that the budgets
          # count from, so they are left to flat timing's check.
          if {[regexp {Startpoint:.*?data arrival time} $text launch] && [string match "*(fall edge)*" $launch]} {
            incr falling
            continue
          }
          set clock_pin [string map {. \\.} $instance/clk]
          if {![regexp -line "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+) \[\\^v\] $clock_pin " $text -> clock_arrival]} {
            error "partition hold: no arrival of $instance/clk in the hold check of $name"
          }
          # The view's check asks for required - clock_arrival after the clock pin; the
          # budget asks for internal_latency + budget + margin.
          set extra [expr {$internal_latency + $budget + $margin - ($required - $clock_arrival)}]
          if {$extra > 0} {
            set_min_delay [format %.1f $extra] -to $pin
            incr constrained
            set largest [expr {max($largest, $extra)}]
          }
        }
      }
    }
  }
  if {!$pins} {
    error "partition hold: no partition pin matches the budget groups"
  }
  puts [format "partition hold: %d of %d partition inputs get a minimum delay, at most %.1f ps; %d launched on the falling edge left out" \
    $constrained $pins $largest $falling]
}
