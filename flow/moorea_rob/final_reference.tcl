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

set channel [open $::env(STAGE_SDC)]
set text [read $channel]
close $channel
dict for {clock old} $references {
  set pin [lindex [at_mean_arrival $clock] end]
  set new [get_full_name $pin]
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    error "final reference: $clock would take $new, a macro's pin"
  }
  set text [string map [list "-reference_pin \[get_pins {$old}\]" "-reference_pin \[get_pins {$new}\]"] $text]
  puts "$::env(REFERENCE_STAGE) reference: $clock from $old to $new"
}
set channel [open $::env(STAGE_SDC) w]
puts -nonewline $channel $text
close $channel
