# Flat timing of moorea_rob with its partitions, in one mode at the SS and FF corners

set mode $::env(SIGNOFF_MODE)
set reports $::env(REPORTS)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set failures {}
file mkdir $reports

# Corners
define_corners ss ff
foreach lib $::env(SS_LIBS) { read_liberty -corner ss $lib }
foreach lib $::env(FF_LIBS) { read_liberty -corner ff $lib }

# Netlists
# The partition's netlist is read as a module, so every register inside it is timed.
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design moorea_rob

# Parasitics, the top's and one copy of the partition's for each instance
foreach corner {ss ff} {
  set top_spef $::env(TOP_SPEF_[string toupper $corner])
  set partition_spef $::env(PARTITION_SPEF_[string toupper $corner])
  foreach path [list $top_spef $partition_spef] {
    if {![file exists $path] && "$path is missing" ni $failures} {
      lappend failures "$path is missing"
    }
  }
  if {[file exists $top_spef]} {
    read_spef -corner $corner $top_spef
  }
  if {[file exists $partition_spef]} {
    foreach instance $partitions {
      read_spef -corner $corner -path $instance $partition_spef
    }
  }
}
# Every driver with a load needs parasitics. A driver with no load (an unread
# input port, an unused adder carry) has nothing to annotate.
report_parasitic_annotation -report_unannotated > $reports/annotation_$mode.rpt
set annotation [read [open $reports/annotation_$mode.rpt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  lappend failures "no annotation summary (see annotation_$mode.rpt)"
}
set loaded_unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    lappend failures "unparsed line in annotation_$mode.rpt: $name"
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set load_ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $load_ports]} {
    lappend loaded_unannotated $name
  }
}
if {[llength $loaded_unannotated]} {
  lappend failures "[llength $loaded_unannotated] loaded drivers without parasitics (see annotation_$mode.rpt)"
}

# The tree is built, so the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack: setup closes at SS, hold at SS and FF
set slack {}
foreach corner {ss ff} {
  dict set slack $corner setup [worst_slack -max -corner $corner]
  dict set slack $corner hold [worst_slack -min -corner $corner]
  puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner [dict get $slack $corner setup] [dict get $slack $corner hold]]
}
if {[dict get $slack ss setup] < 0} { lappend failures "setup at SS" }
if {[dict get $slack ss hold] < 0} { lappend failures "hold at SS" }
if {[dict get $slack ff hold] < 0} { lappend failures "hold at FF" }

# Paths of the plan's risks
set window_pins {}
foreach instance {u_bank1 u_bank2} {
  set pins [get_pins -quiet $instance/window_*]
  if {![llength $pins]} {
    lappend failures "no window pins on $instance"
    continue
  }
  report_checks -through $pins -path_delay max -corner ss -format full_clock_expanded -digits 1 \
    > $reports/${mode}_window_${instance}.rpt
}
set outputs [get_ports -quiet {flush_* freelist_*}]
report_checks -to $outputs -path_delay max -corner ss -group_path_count 4 -digits 1 > $reports/${mode}_outputs_setup.rpt
report_checks -to $outputs -path_delay min -corner ff -group_path_count 4 -digits 1 > $reports/${mode}_outputs_hold.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $reports/${mode}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $reports/${mode}_hold_ff.rpt

foreach report [glob $reports/${mode}_window_*.rpt $reports/${mode}_outputs_setup.rpt] {
  set text [read [open $report]]
  if {[regexp {(-?[\d.]+)\s+slack} $text -> path_slack]} {
    puts [format "FLAT %s %s slack %s ps" $mode [file rootname [file tail $report]] $path_slack]
  }
}

if {[llength $failures]} {
  puts "FLAT $mode FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT $mode PASS"
