# Port references of the top after the clock tree and after routing

# The SDC picks each clock's reference register, the one nearest the mean register arrival, when
# the clock-tree stage reads it, and the later stages keep that register. The stage's own session
# has taken an SRAM's clock pin for it, which put the feed-through inputs' hold at global route
# 9 ps off, so the clock-tree stage's SDC takes the register again in a session of its own.
# Routing moves the mean by a few ps, so the final SDC takes the register that the routed
# parasitics give.
source [file join [file dirname [info script]] libraries.tcl]
read_top_libraries
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  source [file join [file dirname [info script]] .. parasitics.tcl]
  estimate_parasitics -placement
}
read_sdc $::env(STAGE_SDC)
source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] port_references.tcl]
if {[catch {read_port_references $::env(STAGE_SDC) {clk hclk tck}} references]} {
  error "final reference: $references"
}

# The SDC's helper leaves the SRAMs among the registers in this session, so where it takes an
# SRAM's clock pin, the register nearest the mean at every corner is taken by the same rule
proc macro_pin {pin} {
  [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

proc register_nearest_mean {clock} {
  set found [::clock_arrival::sinks $clock]
  set offs {}
  dict for {corner pins} $found {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      dict lappend offs $pin [expr {abs($time - $mean)}]
    }
  }
  set best ""
  dict for {pin gaps} $offs {
    if {[macro_pin $pin]} {
      continue
    }
    set off [tcl::mathfunc::max {*}$gaps]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  if {$best eq ""} {
    error "$::env(REFERENCE_STAGE) reference: no register of $clock outside the macros"
  }
  return [lindex $best 1]
}

set channel [open $::env(STAGE_SDC)]
set text [read $channel]
close $channel
dict for {clock old} $references {
  set pin [lindex [at_mean_arrival $clock] end]
  if {[macro_pin $pin]} {
    set macro [get_full_name $pin]
    set pin [register_nearest_mean $clock]
    puts "$::env(REFERENCE_STAGE) reference: $clock would take $macro, a macro's pin, and takes the register nearest the mean instead"
  }
  set new [get_full_name $pin]
  set text [string map [list "-reference_pin \[get_pins {$old}\]" "-reference_pin \[get_pins {$new}\]"] $text]
  puts "$::env(REFERENCE_STAGE) reference: $clock from $old to $new"
}
set channel [open $::env(STAGE_SDC) w]
puts -nonewline $channel $text
close $channel
