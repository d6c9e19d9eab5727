# SDF of one level's final netlist at SS and FF, from its signed-off parasitics

set top $::env(SDF_TOP)
set mode $::env(SIGNOFF_MODE)
set reports $::env(REPORTS)
set partitions {}
if {[info exists ::env(PARTITIONS)]} {
  set partitions $::env(PARTITIONS)
}
set failures {}
file mkdir $reports

proc need_file {path} {
  if {![file exists $path]} {
    puts "SDF $::top FAIL: $path is missing"
    exit 1
  }
}

# Netlists, the partitions' before the level's, and parasitics
foreach netlist $::env(NETLISTS) {
  need_file $netlist
}
set partition_spefs {}
if {[llength $partitions]} {
  set partition_spefs [dict create ss $::env(PARTITION_SPEF_SS) ff $::env(PARTITION_SPEF_FF)]
}
source [file join [file dirname [info script]] flat_design.tcl]
set missing [read_flat_design $top $::env(NETLISTS) [dict create ss $::env(SPEF_SS) ff $::env(SPEF_FF)] $partition_spefs $partitions]
if {[llength $missing]} {
  puts "SDF $top FAIL: [join $missing {; }]"
  exit 1
}
report_parasitic_annotation -report_unannotated > $reports/${top}_${mode}_annotation.rpt
set annotation [read [open $reports/${top}_${mode}_annotation.rpt]]
if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "SDF $top drivers without parasitics: $unannotated (see ${top}_${mode}_annotation.rpt)"
} else {
  lappend failures "no annotation summary in ${top}_${mode}_annotation.rpt"
}

# Port drivers, loads and case analysis of the mode; the clock periods change no delay
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Delays and timing checks, one file a corner
# Arcs that timing does not use get values too, so that a simulation in any
# mode finds every arc of the netlist.
foreach corner {ss ff} {
  set sdf $::env(SDF_[string toupper $corner])
  file mkdir [file dirname $sdf]
  write_sdf -corner $corner -divider / -digits 3 -no_timestamp -compute_unused_arcs $sdf
  if {![file exists $sdf] || [file size $sdf] == 0} {
    lappend failures "no SDF written at [string toupper $corner]"
    continue
  }
  puts "SDF $top $mode [string toupper $corner] [file size $sdf] bytes: $sdf"
}

if {[llength $failures]} {
  puts "SDF $top FAIL: [join $failures {; }]"
  exit 1
}
puts "SDF $top PASS"
