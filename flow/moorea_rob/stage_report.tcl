# Timing figures of a top stage at SS and FF

set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] libraries.tcl]
read_top_libraries
read_db $::env(STAGE_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. parasitics.tcl]
if { $::env(STAGE_SPEF) ne "" } {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}

# The timer works in seconds
proc ps { seconds } {
  return [format "%.1f" [expr { $seconds * 1e12 }]]
}
proc worst { paths } {
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [ps [[lindex $paths 0] slack]]
}

puts "setup at SS: worst [ps [sta::worst_slack_cmd max]] ps"
puts "hold at FF: worst [worst [find_timing_paths -path_delay min -scenes fast]] ps"
puts "setup at FF: worst [worst [find_timing_paths -path_delay max -scenes fast]] ps"
puts "hold at SS: worst [worst [find_timing_paths -path_delay min -scenes slow]] ps"
puts "setup TNS: [ps [sta::total_negative_slack_cmd max]] ps, hold TNS: [ps [sta::total_negative_slack_cmd min]] ps"

# Gather loop from the far partitions, and the outputs toward rename and the flush target
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  puts "window of $bank to the retire decision at SS: [worst [find_timing_paths -from [get_pins $bank/window_*] -path_delay max -scenes slow]] ps"
}
foreach {name pattern} {flush flush_* freelist freelist_* dispatch dispatch_*} {
  puts "$name outputs at SS: [worst [find_timing_paths -to [get_ports $pattern -filter direction==output] -path_delay max -scenes slow]] ps"
}

# The SDC's helper gives the mean arrival in the SDC's unit, ps
foreach corner {slow fast} {
  foreach clock {clk hclk tck} {
    puts [format "mean latency of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# Clock schedule at the partitions
source [file join [file dirname [info script]] partition_hold.tcl]
source [file join [file dirname [info script]] clock_schedule.tcl]
set clock_means [dict create slow $::env(BANK_CLOCK_MEAN_SS) fast $::env(BANK_CLOCK_MEAN_FF)]
set offsets [partition_clock_offsets {u_bank0 u_bank1 u_bank2 u_bank3} $clock_means]
print_clock_offsets $offsets
print_offer_offsets $offsets [offer_clock_offsets $clock_means]

# Cells of the top, without fill, decap and taps
set cells 0
set buffers 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] } {
    continue
  }
  incr cells
  if { [regexp {^(BUF|HB)} [$master getName]] } {
    incr buffers
  }
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
}
puts [format "cells %d (buffers %d), cell area %.1f um2" $cells $buffers $area]

# Partitions count with their own tree, as their timing views give it
report_clock_skew -scenes slow -include_internal_latency -digits 1
report_clock_skew -scenes fast -hold -include_internal_latency -digits 1
report_clock_latency -scenes slow -include_internal_latency -digits 1
report_clock_latency -scenes fast -include_internal_latency -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1
