# Clock arrivals at the read and write clocks of every SRAM macro, flat over both levels

set reports $::env(REPORTS)
set corners $::env(SRAM_CORNERS)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set netlists [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)]
set label [join $corners _]
set failures {}
file mkdir $reports

# Netlists and parasitics
# SS and FF are read together, as flat timing reads them, and TT in a session of its own.
if {$corners ni {{ss ff} tt}} {
  error "SRAM_CORNERS is 'ss ff' or 'tt', not '$corners'"
}
source [file join [file dirname [info script]] flat_design.tcl]
set top_spefs {}
set partition_spefs {}
foreach corner $corners {
  dict set top_spefs $corner $::env(TOP_SPEF_[string toupper $corner])
  dict set partition_spefs $corner $::env(PARTITION_SPEF_[string toupper $corner])
}
lappend failures {*}[read_flat_design moorea_rob $netlists $top_spefs $partition_spefs $partitions]

# Functional mode with the OCV derates of the top SDC
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The tree's latency goes to the log, which also takes the warnings of the first timing
# update, so that they stay out of the arrival report
report_clock_latency -clocks clk -digits 1

# Clock nets without parasitics
report_parasitic_annotation -report_unannotated > $reports/annotation_$label.rpt
set annotation [read [open $reports/annotation_$label.rpt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  lappend failures "no annotation summary (see annotation_$label.rpt)"
}
set clock_ports {clk hclk tck}
set unannotated {}
foreach line [split $annotation "\n"] {
  set driver [string trim $line]
  if {$driver eq "" || [string match "Found *" $driver] || [string match "*:" $driver]} continue
  set pin [get_pins -quiet $driver]
  if {[llength $pin]} {
    if {[sta::is_clock $pin]} { lappend unannotated $driver }
  } elseif {[llength [get_ports -quiet $driver]]} {
    if {$driver in $clock_ports} { lappend unannotated $driver }
  } else {
    lappend failures "unparsed line in annotation_$label.rpt: $driver"
  }
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] clock drivers without parasitics, first [lindex $unannotated 0]"
}

# The arrivals are written only when the design is read whole, so a failed session leaves no report
if {[llength $failures]} {
  puts "SRAM_CLOCKS $label FAIL: [join $failures {; }]"
  exit 1
}

# Rising edge of clk at each macro's clock pins
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"]
set channel [open $reports/arrivals_$label.rpt w]
foreach macro $macros {
  set name [get_full_name $macro]
  puts $channel "macro $name"
  foreach clock_pin {rclk wclk} {
    foreach corner $corners {
      with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name/$clock_pin] }
      puts $channel "arrival $name/$clock_pin $corner"
      puts $channel [string trim $text]
    }
  }
}
close $channel
puts "SRAM_CLOCKS $label arrivals at [llength $macros] macros in arrivals_$label.rpt"
