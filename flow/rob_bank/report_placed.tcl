# Placed timing of rob_bank at SS with ideal clocks, and the design's figures

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC)
source [file join [file dirname [info script]] .. parasitics.tcl]
estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports

# Timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/placed_setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/placed_setup_ends.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# Area and cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set die [$block getDieArea]

set out [open $reports/placed_summary.txt w]
puts $out "die_um            [format {%.2f x %.2f} [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]"
puts $out "wns_ps            [format %.1f $wns]"
puts $out "tns_ps            [format %.1f $tns]"
puts $out "cells             $cells"
puts $out "buffers           $buffers"
puts $out "slvt_share        [format %.1f%% [expr {100.0 * $slvt / $cells}]]"
puts $out "cell_area_um2     [format %.1f $cell_area]"
puts $out "sram_area_um2     [format %.1f $macro_area]"
puts $out "utilization       [format %.1f%% [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $out
puts [read [open $reports/placed_summary.txt]]

write_def $::env(STAGE_DEF)
