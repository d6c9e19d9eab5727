# Terms of the partition hold count: clock arrivals behind each partition clock pin and the least
# pins' data arrivals, in the top session, the partition's view session or flat timing (TERMS_SIDE)

set side $::env(TERMS_SIDE)
set reports $::env(REPORTS)
set instances {u_bank0 u_bank1 u_bank2 u_bank3}
file mkdir $reports

proc midway {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [list $early $late [expr {($early + $late) / 2}]]
}

proc transition {pin} {
  with_output_to_variable text { report_slews $pin }
  if {![regexp {\^ ([\d.]+):([\d.]+)} $text -> early late]} {
    error "no rising transition at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Shortest data arrival at a pin over both edges of the data, and as flat timing reads it: the
# first entry of each launching clock edge's line, which is the rising data edge where both are listed
proc shortest {pin} {
  set least ""
  set first ""
  with_output_to_variable text { report_arrival -digits 4 $pin }
  foreach line [split $text "\n"] {
    if {![regexp {^\(clk [\^v]\) (.*)$} $line -> entries]} continue
    set listed 0
    foreach {match time} [regexp -all -inline {[rf] (-?[\d.]+):} $entries] {
      if {$least eq "" || $time < $least} { set least $time }
      if {!$listed && ($first eq "" || $time < $first)} { set first $time }
      set listed 1
    }
  }
  return [list $least $first]
}

proc clock_loads {net} {
  get_pins -of_objects $net -filter "direction == input"
}

proc write_registers {path sinks prefix} {
  set channel [open $path w]
  dict for {pin time} $sinks {
    set name [get_full_name $pin]
    if {$prefix ne ""} {
      if {![string match $prefix/* $name]} continue
      set name [string range $name [string length $prefix/] end]
    }
    puts $channel [format "%s %.4f" $name $time]
  }
  close $channel
}

switch $side {
  top {
    # Top session as the clock-tree stage reads it, with the port reference given in REFERENCE
    define_corners fast
    foreach lib $::env(FF_LIBS) { read_liberty -corner fast $lib }
    read_db $::env(TOP_DB)
    read_spef $::env(TOP_SPEF)
    unset -nocomplain ::env(SIGNOFF_MODE)
    set ::clock_tree_built 1
    set ::top_reference [dict create clk $::env(REFERENCE)]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    puts [format "TERMS top reference %s at %.4f registers %.4f" [get_full_name [get_pins $::env(REFERENCE)]] \
      [lindex [midway [get_pins $::env(REFERENCE)]] 2] [mean_clock_arrival clk]]
    foreach instance $instances {
      set pin [get_pins $instance/clk]
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      lassign [midway $pin] early late middle
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      puts [format "TERMS top driver %s input %.4f cell %s transition %.4f" $instance [lindex [midway $input] 2] \
        [get_property [get_cells -of_objects $driver] ref_name] [transition $input]]
      puts [format "TERMS top clock %s driver %s %.4f pin %.4f %.4f %.4f transition %.4f" $instance \
        [get_full_name $driver] [lindex [midway $driver] 2] $early $late $middle [transition $pin]]
    }
    foreach name $::env(PINS) {
      lassign [shortest [get_pins $name]] least first
      puts [format "TERMS top data %s %.4f %.4f" $name $least $first]
    }
  }

  view {
    # The partition's FF timing-view session, from 0 to 40 ps at the clock port in 1 ps steps
    foreach lib $::env(LIBS) { read_liberty $lib }
    read_db $::env(STAGE_DB)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set first [clock_loads [get_nets clk]]
    if {[llength $first] != 1} {
      error "the clock port drives [llength $first] cells, where the terms take one first clock buffer"
    }
    for {set transition 0} {$transition <= 40} {incr transition} {
      set_input_transition $transition [get_ports clk]
      set found [::clock_arrival::sinks clk]
      set sinks [dict get $found [lindex [dict keys $found] 0]]
      set mean [expr {[tcl::mathop::+ {*}[dict values $sinks]] / [dict size $sinks]}]
      foreach load $first {
        puts [format "TERMS view at %g mean %.4f registers %d first %s %.4f transition %.4f" $transition $mean \
          [dict size $sinks] [get_full_name $load] [lindex [midway $load] 2] [transition $load]]
      }
      write_registers $reports/view_registers_$transition.txt $sinks ""
    }
  }

  flat {
    # Flat timing's session in the functional mode, with flat timing's port reference
    source [file join [file dirname [info script]] flat_design.tcl]
    set missing [read_flat_design moorea_rob [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)] \
      [dict create ff $::env(TOP_SPEF)] [dict create ff $::env(PARTITION_SPEF)] $instances]
    if {[llength $missing]} { error [join $missing {; }] }
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    foreach {clock period} [list clk $::env(CLK_PERIOD_PS) hclk 2500 tck 20000] {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set ::top_reference [dict create clk $::env(REFERENCE)]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set sinks [dict get [::clock_arrival::sinks clk] ff]
    foreach instance $instances {
      set net [get_nets $instance/clk]
      set driver {}
      foreach outer [get_nets -of_objects [get_pins $instance/clk]] {
        foreach candidate [get_pins -quiet -of_objects $outer -filter "direction == output"] {
          if {![string match $instance/* [get_full_name $candidate]]} { set driver $candidate }
        }
      }
      if {![llength $driver]} { error "no driver of $instance/clk at the top" }
      set own [dict filter $sinks script {pin time} { string match $instance/* [get_full_name $pin] }]
      set mean [expr {[tcl::mathop::+ {*}[dict values $own]] / [dict size $own]}]
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      puts [format "TERMS flat driver %s input %.4f" $instance [lindex [midway $input] 2]]
      foreach load [clock_loads $net] {
        if {![string match $instance/* [get_full_name $load]]} continue
        puts [format "TERMS flat clock %s driver %s %.4f mean %.4f registers %d first %s %.4f transition %.4f" $instance \
          [get_full_name $driver] [lindex [midway $driver] 2] $mean [dict size $own] \
          [get_full_name $load] [lindex [midway $load] 2] [transition $load]]
      }
      write_registers $reports/flat_registers_$instance.txt $own $instance
    }
    foreach name $::env(PINS) {
      set net [get_nets [string map {\[ \\[ \] \\]} $name]]
      set least ""
      set first ""
      foreach load [clock_loads $net] {
        lassign [shortest $load] time listed
        if {$time ne "" && ($least eq "" || $time < $least)} { set least $time }
        if {$listed ne "" && ($first eq "" || $listed < $first)} { set first $listed }
      }
      puts [format "TERMS flat data %s %.4f %.4f" $name $least $first]
    }
  }

  default {
    error "TERMS_SIDE is top, view or flat, not $side"
  }
}
