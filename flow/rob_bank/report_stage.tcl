# Timing at SS and FF, clock tree and size of a rob_bank stage behind the clock tree

define_corners WC BC
foreach corner {WC BC} {
  foreach lib $::env(${corner}_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source [file join [file dirname [info script]] .. parasitics.tcl]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set reports $::env(REPORTS)
file mkdir $reports

# Paths
report_checks -path_delay max -corner WC -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -corner BC -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt

# Clock arrival at the registers
report_clock_latency -digits 1 > $reports/clock_latency.rpt
set latency {}
foreach corner {WC BC} {
  dict set latency $corner [format %.1f [mean_clock_arrival clk $corner]]
}

# Size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}

set out [open $reports/summary.txt w]
foreach {label value} [list \
  setup_wns_ss_ps [format %.1f [worst_slack -max -corner WC]] \
  setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner WC]] \
  setup_wns_ff_ps [format %.1f [worst_slack -max -corner BC]] \
  hold_wns_ss_ps [format %.1f [worst_slack -min -corner WC]] \
  hold_wns_ff_ps [format %.1f [worst_slack -min -corner BC]] \
  hold_tns_ff_ps [format %.1f [total_negative_slack -min -corner BC]] \
  clock_mean_ss_ps [dict get $latency WC] \
  clock_mean_ff_ps [dict get $latency BC] \
  cells $cells \
  buffers $buffers \
  cell_area_um2 [format %.1f $cell_area] \
  sram_area_um2 [format %.1f $macro_area] \
  utilization [format %.1f%% [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]] {
  puts $out [format "%-22s %s" $label $value]
}
close $out
puts [read [open $reports/summary.txt]]
