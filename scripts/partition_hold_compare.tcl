# Partition hold budgets on the top's final database, counted as the clock-tree stage counts them

set reports $::env(REPORTS)
set instances {u_bank0 u_bank1 u_bank2 u_bank3}
set unchecked_ports {test_mode}
file mkdir $reports

# FF libraries and the final database
define_corners fast
foreach lib $::env(FF_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

# Port references of the layout
# The top's SDC picks its reference registers when the clock-tree stage reads it, the final stage
# moves them to the routed mean, and the layout's own SDC keeps them, so they are read from there
# and handed to the top SDC.
source $::env(MOOREA_ROB_FLOW)/port_references.tcl
set ::top_reference [read_port_references $::env(LAYOUT_SDC) {clk hclk tck}]
dict for {clock pin} $::top_reference {
  puts "VIEW reference $clock $pin"
}

# The stage reads the SDC in the layout's own mode, with scan_en and test_mode free
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(MOOREA_ROB_FLOW)/partition_hold.tcl

# Registers behind each clock pin, at the pin's own transition
set behind [partition_clock_pins $instances $::env(BANK_CLOCK_MEAN_FF) fast]
dict for {instance clock} $behind {
  dict with clock {
    dict set behind $instance reference [expr {($early + $late) / 2 + $mean}]
    puts [format "VIEW %s/clk at %.1f to %.1f ps, transition %.1f ps, registers %.1f ps later" \
      $instance $early $late $transition $mean]
  }
}

# Partition pins
# Each pin takes the shortest arrival of the edges that have a hold check in the view. As in the
# stage, pins launched on the falling edge (scan_in from the lockup latches) are left out.
set budgets [partition_hold_budgets $::env(BANK_SDC_FILE)]
set least {}
set falling {}
set lost {}
set channel [open $reports/view_partition_inputs.rpt w]
puts $channel "instance port group arrival_ps (FF, shortest at the partition pin, from the midway arrival at its clock pin and the mean register arrival behind it); 'budget GROUP PS' lines give the partition SDC's budgets"
foreach {group patterns budget} $budgets {
  puts $channel "budget $group $budget"
}
foreach {group patterns budget} $budgets {
  foreach instance $instances {
    set clock_pin [string map {. \\.} $instance/clk]
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        if {[get_property $pin direction] ne "input"} continue
        set name [get_full_name $pin]
        set port [get_property $pin name]
        set shortest ""
        set launch_falls 0
        foreach edge {rise fall} {
          with_output_to_variable text {
            report_checks -path_delay min -corner fast -${edge}_to $pin -format full_clock_expanded -digits 3
          }
          if {![regexp {(-?[\d.]+)\s+data arrival time} $text -> arrival]} continue
          if {[regexp {Startpoint:.*?data arrival time} $text launch] && [string match "*(fall edge)*" $launch]} {
            set launch_falls 1
          }
          if {![regexp -line "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+) \[\\^v\] $clock_pin " $text -> clock_arrival]} {
            error "no arrival of $instance/clk in the hold check of $name"
          }
          if {abs($clock_arrival - [dict get $behind $instance late]) > 0.01} {
            error "the hold check of $name has $instance/clk at $clock_arrival ps, not at its late arrival"
          }
          if {$shortest eq "" || $arrival < $shortest} { set shortest $arrival }
        }
        if {$shortest eq ""} {
          if {$port ni $unchecked_ports} { lappend lost $name }
          puts $channel "$instance $port $group untimed"
          continue
        }
        if {$launch_falls} {
          dict incr falling $group
          puts $channel "$instance $port $group untimed"
          continue
        }
        set figure [expr {$shortest - [dict get $behind $instance reference]}]
        puts $channel [format "%s %s %s %.1f" $instance $port $group $figure]
        if {![dict exists $least $group] || $figure < [lindex [dict get $least $group] 0]} {
          dict set least $group [list $figure $name]
        }
      }
    }
  }
}
close $channel
if {[llength $lost]} {
  error "[llength $lost] partition inputs have no hold check at FF: [join $lost {, }]"
}

foreach {group patterns budget} $budgets {
  if {[dict exists $least $group]} {
    lassign [dict get $least $group] figure name
    puts [format "VIEW inputs %s %.1f ps at %s, budget %s ps" $group $figure $name $budget]
  } elseif {[dict exists $falling $group]} {
    puts "VIEW inputs $group launched on the falling edge at [dict get $falling $group] pins, budget $budget ps"
  } else {
    puts "VIEW inputs $group none timed, budget $budget ps"
  }
}
