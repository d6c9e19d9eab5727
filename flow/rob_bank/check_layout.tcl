# Checks of the placed rob_bank in one mode: constraints, macros and supplies

set mode $::env(MODE)
if {$mode ne "flow"} {
  set ::env(SIGNOFF_MODE) $mode
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set failures {}

# Constraints
# A name that matches nothing shows as a warning of the reader, which the
# Makefile looks for in this log.
read_sdc $::env(SDC)
with_output_to_variable gaps {
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  lappend failures "check_setup found unconstrained or unclocked points"
}

# Macros
# Placed, fixed, inside the core, on the row grid and apart from each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % 270 != 0} {
    lappend failures "$name is off the row grid"
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Supplies
# Every instance's supply pins on VDD and VSS, and both grids connected.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# Threshold voltages
# SLVT stays under the specification's 28% of the cells.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$slvt > 0.28 * $cells} {
  lappend failures "SLVT is [format %.1f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "check_layout $mode: [llength $failures] failures"
  exit 1
}
puts "check_layout $mode: passed"
