# Flat timing of moorea_rob with its partitions, in one mode at the SS and FF corners

set mode $::env(SIGNOFF_MODE)
set reports $::env(REPORTS)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}
set failures {}
file mkdir $reports

# Netlists and parasitics
source [file join [file dirname [info script]] flat_design.tcl]
lappend failures {*}[read_flat_design moorea_rob [list $::env(PARTITION_NETLIST) $::env(TOP_NETLIST)] \
  [dict create ss $::env(TOP_SPEF_SS) ff $::env(TOP_SPEF_FF)] \
  [dict create ss $::env(PARTITION_SPEF_SS) ff $::env(PARTITION_SPEF_FF)] $partitions]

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

# Reference registers of the top's port budgets
# The top's sign-off counts its port budgets from the register nearest the mean
# clock arrival over the top's own registers, the partitions being macros there.
# Here the partitions' registers are timed too and would move that reference
# (on layout E the feed-through inputs read 5.3 ps later and the outputs
# 17.1 ps better), so each clock's reference is chosen among the top's
# registers alone, by the same rule, and the top SDC takes it from ::top_reference.
# Sign-off times one corner a session and picks a reference at each; this one
# serves both corners, and on layout F it arrived within 0.1 ps of sign-off's
# SS and FF references at their corners (read without the OCV derates).
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
foreach {clock period} [list clk $::env(CLK_PERIOD_PS) hclk 2500 tck 20000] {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set ::top_reference {}
foreach clock {clk hclk tck} {
  set own {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      if {[lindex [split [get_full_name $pin] /] 0] in $partitions} continue
      dict set own $corner $pin $time
    }
  }
  if {![dict size $own]} {
    lappend failures "no register of the top on $clock"
    continue
  }
  set gaps {}
  dict for {corner pins} $own {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins { dict lappend gaps $pin [expr {abs($time - $mean)}] }
  }
  set ranked [lmap {pin values} $gaps { list [tcl::mathfunc::max {*}$values] [get_full_name $pin] }]
  set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  dict set ::top_reference $clock $chosen
  puts "FLAT $mode reference $clock $chosen, nearest the mean over [dict size [lindex [dict values $own] 0]] top registers"
}

# The tree is built, so the port budgets count from the reference registers
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Worst slack: setup closes at SS, hold at SS and FF
set slack {}
foreach corner {ss ff} {
  dict set slack $corner setup [worst_slack -max -corner $corner]
  dict set slack $corner hold [worst_slack -min -corner $corner]
  puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner [dict get $slack $corner setup] [dict get $slack $corner hold]]
}
set setup_floor $::env(SETUP_FLOOR_PS)
if {[dict get $slack ss setup] < $setup_floor} { lappend failures "setup at SS under $setup_floor ps" }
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

# The partition SDC's hold budgets, as the top's layout reads them
source $::env(MOOREA_ROB_FLOW)/partition_hold.tcl

# Partition inputs at FF
# For every input of each partition, the shortest arrival at its first cell
# less the mean clock arrival at that partition's registers, the figure that
# the partition's hold budgets rest on. Each group prints its least value.
set sinks [::clock_arrival::sinks clk]
if {![dict exists $sinks ff]} {
  lappend failures "no clock arrival at FF"
} else {
  set latencies {}
  dict for {pin time} [dict get $sinks ff] {
    dict lappend latencies [lindex [split [get_full_name $pin] /] 0] $time
  }
  # Groups and budgets of the partition's SDC (set hold_budgets). The report
  # carries the budgets, and scripts/hold_contract.py holds the arrivals to them.
  set groups {}
  set budget_of {}
  foreach {name patterns budget} [partition_hold_budgets $::env(PARTITION_SDC)] {
    lappend groups $name $patterns
    dict set budget_of $name $budget
  }
  set least {}
  set untimed {}
  set channel [open $reports/${mode}_partition_inputs.rpt w]
  puts $channel "instance port group arrival_ps (FF, shortest, from the partition's mean clock arrival); 'budget GROUP PS' lines give the partition SDC's budgets"
  foreach {name patterns} $groups {
    puts $channel "budget $name [dict get $budget_of $name]"
  }
  foreach instance $partitions {
    if {![dict exists $latencies $instance]} {
      lappend failures "no registers found in $instance"
      continue
    }
    set values [dict get $latencies $instance]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "input"} continue
      set port [get_property $pin name]
      set group ""
      foreach {name patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $port]} { set group $name }
        }
      }
      if {$group eq ""} continue
      set net [get_nets -quiet $instance/[string map {\[ \\[ \] \\]} $port]]
      set shortest ""
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        # Each launching clock edge lists a rising and a falling data arrival, and either can be
        # the earlier
        with_output_to_variable text { report_arrival -scene ff -digits 3 $load }
        foreach line [split $text "\n"] {
          if {![regexp {^\(clk [\^v]\) (.*)$} $line -> entries]} continue
          foreach {match time} [regexp -all -inline {[rf] (-?[\d.]+):} $entries] {
            if {$shortest eq "" || $time < $shortest} { set shortest $time }
          }
        }
      }
      # A port held by case analysis in this mode has no arrival
      if {$shortest eq ""} {
        puts $channel "$instance $port $group untimed"
        lappend untimed $instance/$port
        continue
      }
      set arrival [expr {$shortest - $mean}]
      puts $channel [format "%s %s %s %.1f" $instance $port $group $arrival]
      if {![dict exists $least $group] || $arrival < [lindex [dict get $least $group] 0]} {
        dict set least $group [list $arrival $instance/$port]
      }
    }
  }
  close $channel
  foreach {name patterns} $groups {
    if {[dict exists $least $name]} {
      lassign [dict get $least $name] arrival pin
      puts [format "FLAT %s inputs %s %.1f ps at %s, budget %s ps" $mode $name $arrival $pin [dict get $budget_of $name]]
    } else {
      puts "FLAT $mode inputs $name none timed, budget [dict get $budget_of $name] ps"
    }
  }
  if {[llength $untimed]} {
    puts "FLAT $mode inputs untimed [llength $untimed], first [lindex $untimed 0]"
  }
}

# Clock schedule at SS and FF
# Each partition's offset is the reference register's arrival less the mean
# arrival at the partition's registers, so a positive figure means that the
# partition is clocked ahead. The partition SDC's clock_schedule is the tree's
# target at FF, and its at-speed budgets count the SS terms checked below.
set reference_clk [dict get $::top_reference clk]
set offsets {}
set register_means {}
set reference_times {}
foreach corner {ss ff} {
  if {![dict exists $sinks $corner]} {
    lappend failures "no clock arrival at [string toupper $corner]"
    continue
  }
  set arrivals {}
  dict for {pin time} [dict get $sinks $corner] {
    dict lappend arrivals [lindex [split [get_full_name $pin] /] 0] $time
  }
  lassign [rising_clk_arrival [get_pins [string map {\[ \\[ \] \\]} $reference_clk]] $corner "flat timing"] early late
  set reference_time [expr {($early + $late) / 2}]
  dict set reference_times $corner $reference_time
  foreach instance $partitions {
    if {![dict exists $arrivals $instance]} {
      lappend failures "no registers found in $instance at [string toupper $corner]"
      continue
    }
    set values [dict get $arrivals $instance]
    dict set register_means $instance $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set offsets $instance $corner [expr {$reference_time - [dict get $register_means $instance $corner]}]
  }
}
foreach instance $partitions {
  if {[dict exists $offsets $instance ss] && [dict exists $offsets $instance ff]} {
    puts [format "FLAT %s schedule %s ss %.1f ps ff %.1f ps ahead of %s" $mode $instance \
      [dict get $offsets $instance ss] [dict get $offsets $instance ff] $reference_clk]
  }
}

# SS offsets against the partition SDC's terms
# schedule_input_ss must cover the greatest partition offset at SS, and schedule_output_ss must
# not exceed the least. The exception record goes to the exception store's offer registers, so
# schedule_offer_ss must not exceed the least offset of the partitions ahead of those registers.
# Shift budgets count none of the terms.
source $::env(MOOREA_ROB_FLOW)/clock_schedule.tcl
set terms {}
set channel [open $::env(PARTITION_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set schedule_(input|output|offer)_ss (-?[\d.]+)\s*$} $line -> kind value]} {
    dict set terms $kind $value
  }
}
close $channel
foreach kind {input output offer} {
  if {![dict exists $terms $kind]} {
    lappend failures "no schedule_${kind}_ss in $::env(PARTITION_SDC)"
  }
}

set offer_arrivals {}
if {[dict exists $sinks ss]} {
  dict for {pin time} [dict get $sinks ss] {
    if {[partition_side_register [get_cells -of_objects $pin]]} {
      lappend offer_arrivals $time
    }
  }
}
if {![llength $offer_arrivals]} {
  lappend failures "no offer register ($::partition_side_registers) clocked at SS"
}

# Offsets at SS by kind of term, each a list of partition and offset
set measured {}
foreach instance $partitions {
  if {![dict exists $offsets $instance ss]} continue
  set offset [format %.1f [dict get $offsets $instance ss]]
  dict lappend measured input [list $instance $offset]
  dict lappend measured output [list $instance $offset]
}
if {[llength $offer_arrivals] && [dict exists $reference_times ss]} {
  set offer_mean [expr {[tcl::mathop::+ {*}$offer_arrivals] / [llength $offer_arrivals]}]
  set line [format "FLAT %s schedule offer ss %d registers at %.1f ps, partitions ahead of them by" $mode \
    [llength $offer_arrivals] [expr {[dict get $reference_times ss] - $offer_mean}]]
  foreach instance $partitions {
    if {![dict exists $register_means $instance ss]} continue
    set offset [format %.1f [expr {$offer_mean - [dict get $register_means $instance ss]}]]
    dict lappend measured offer [list $instance $offset]
    append line " $instance $offset"
  }
  puts "$line ps"
}

foreach {kind bound} {input greatest output least offer least} {
  if {![dict exists $measured $kind] || ![dict exists $terms $kind]} continue
  set ranked [lsort -real -index 1 [dict get $measured $kind]]
  lassign [lindex $ranked [expr {$bound eq "least" ? 0 : "end"}]] instance offset
  set term [dict get $terms $kind]
  set verdict ""
  if {$mode eq "shift"} {
    set verdict ", not counted in shift"
  } elseif {$bound eq "greatest" && $term < $offset} {
    set verdict ", FAIL"
    lappend failures "schedule_${kind}_ss $term ps is under the greatest SS offset, $offset ps at $instance"
  } elseif {$bound eq "least" && $term > $offset} {
    set verdict ", FAIL"
    lappend failures "schedule_${kind}_ss $term ps exceeds the least SS offset, $offset ps at $instance"
  }
  puts "FLAT $mode schedule_ss $kind $bound $offset ps at $instance, schedule_${kind}_ss $term ps$verdict"
}

# Setup through the partition pins at SS
# The groups are the partition SDC's own (set NAME [get_ports ...] for its
# inputs and outputs), and each pin keeps the slack of its worst path at SS.
set setup_groups {}
set channel [open $::env(PARTITION_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set (\w+_(inputs|outputs)) \[get_ports \{?([^\}\]]+)\}?\]$} $line -> name side patterns]} {
    dict set setup_groups $side $name $patterns
  }
}
close $channel
foreach side {inputs outputs} {
  if {![dict exists $setup_groups $side]} {
    lappend failures "no $side groups in $::env(PARTITION_SDC)"
    dict set setup_groups $side {}
  }
}

set least {}
set counts {}
set ungrouped {}
set channel [open $reports/${mode}_partition_setup.rpt w]
puts $channel "instance port group slack_ps (SS, worst path through the pin) startpoint endpoint"
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    if {$port eq "clk"} continue
    set side [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}]
    set group ""
    dict for {name patterns} [dict get $setup_groups $side] {
      foreach pattern $patterns {
        if {[string match $pattern $port]} { set group $name }
      }
    }
    if {$group eq ""} {
      lappend ungrouped $instance/$port
      continue
    }

    # A port that no cell reads on one side (test_mode, the top's unused
    # window_base bits) has no path through it. Outside, a scan segment's
    # scan_out may go straight to the next partition's scan_in.
    set inner [get_nets -quiet $instance/[string map {\[ \\[ \] \\]} $port]]
    set outer [get_nets -quiet -of_objects $pin]
    set inner_cells [get_pins -quiet -of_objects $inner -filter "is_hierarchical == 0"]
    set outer_cells [concat [get_ports -quiet -of_objects $outer] \
      [lsearch -all -inline -not -exact [get_pins -quiet -of_objects $outer] $pin]]
    if {![llength $inner_cells] || ![llength $outer_cells]} {
      puts $channel "$instance $port $group unconnected"
      dict lappend counts unconnected $instance/$port
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay max -corner ss]
    if {![llength $paths]} {
      puts $channel "$instance $port $group untimed"
      dict lappend counts untimed $instance/$port
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $channel [format "%s %s %s %.1f %s %s" $instance $port $group $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {![dict exists $least $side $group] || $slack < [lindex [dict get $least $side $group] 0]} {
      dict set least $side $group [list $slack $instance/$port]
    }
  }
}
close $channel
foreach side {inputs outputs} {
  dict for {name patterns} [dict get $setup_groups $side] {
    if {[dict exists $least $side $name]} {
      lassign [dict get $least $side $name] slack pin
      puts [format "FLAT %s setup_%s %s %.1f ps at %s" $mode $side $name $slack $pin]
    } else {
      puts "FLAT $mode setup_$side $name none timed"
    }
  }
}
dict for {kind pins} $counts {
  puts "FLAT $mode setup $kind [llength $pins], first [lindex $pins 0]"
}
if {[llength $ungrouped]} {
  lappend failures "[llength $ungrouped] partition pins in no setup group of the partition SDC, first [lindex $ungrouped 0]"
}

# Paths through the nets of an ECO
# Each changed net's worst setup path at SS and hold path at FF, with their end points in
# <mode>_changed_nets.txt and the whole paths in <mode>_changed_nets.rpt. A net with no timed
# path through it is listed as such.
if {[info exists ::env(CHANGED_NETS)] && $::env(CHANGED_NETS) ne ""} {
  set list [open $::env(CHANGED_NETS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  set channel [open $reports/${mode}_changed_nets.txt w]
  file delete $reports/${mode}_changed_nets.rpt
  foreach name $names {
    set net [get_nets -quiet [string map {\[ \\[ \] \\]} $name]]
    if {![llength $net]} {
      lappend failures "changed net $name is not in the netlist"
      continue
    }
    set figures {}
    foreach {corner delay} {ss max ff min} {
      set paths [find_timing_paths -through $net -path_delay $delay -corner $corner]
      if {![llength $paths]} {
        lappend figures "untimed"
        continue
      }
      set path [lindex $paths 0]
      lappend figures [format "%.1f" [get_property $path slack]]
      puts $channel "$name $corner $delay [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      report_checks -through $net -path_delay $delay -corner $corner -digits 1 >> $reports/${mode}_changed_nets.rpt
    }
    puts [format "FLAT %s changed %s setup_ss %s hold_ff %s" $mode $name {*}$figures]
  }
  close $channel
}

if {[llength $failures]} {
  puts "FLAT $mode FAIL: [join $failures {; }]"
  exit 1
}
puts "FLAT $mode PASS"
