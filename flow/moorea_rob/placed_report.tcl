# Placed top: DEF for the checks and the picture, and timing at the slow corner

write_def $::env(RESULTS_DIR)/3_place.def

# Ideal clocks with 5% OCV, and 10% on the SRAMs, which have only a typical view. The SDC sets
# the same derates; they are set again so that the figures do not rest on its mode.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach lib_cell [get_lib_cells -quiet */fakeregfile_128x64] {
  set_timing_derate -cell_delay -late 1.10 $lib_cell
  set_timing_derate -cell_delay -early 0.90 $lib_cell
}
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set channel [open $report w]
# The timer works in seconds
puts $channel [format "worst slack %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts $channel [format "total negative slack %.1f ps" [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]

# Gather loop: from each partition's window to the retire decision
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set path [lindex [find_timing_paths -from [get_pins $bank/window_*] -path_delay max] 0]
  puts $channel [format "window of %s worst slack %.1f ps" $bank [get_property $path slack]]
}
close $channel

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
foreach bank {u_bank1 u_bank2} {
  report_checks -path_delay max -from [get_pins $bank/window_*] -fields {cap fanout} -digits 1 >> $report
}
