# Port references of the final top

# The SDC picks each clock's reference register, the one nearest the mean register arrival, when
# the clock-tree stage reads it, and the later stages keep that register. Routing moves the mean
# by a few ps, so the final SDC takes the register that the routed parasitics give.
source [file join [file dirname [info script]] libraries.tcl]
read_top_libraries
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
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
  set new [get_full_name [lindex [at_mean_arrival $clock] end]]
  set text [string map [list "-reference_pin \[get_pins {$old}\]" "-reference_pin \[get_pins {$new}\]"] $text]
  puts "final reference: $clock from $old to $new"
}
set channel [open $::env(STAGE_SDC) w]
puts -nonewline $channel $text
close $channel
