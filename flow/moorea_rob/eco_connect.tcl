# Revision 2: the gate-level change on the routed top, as its record lists it

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# Record
# One row a pin: instance, pin, the net it leaves ("-" for an open pin), the net it joins. A net
# that the base lacks is created.
set rows {}
set record [open $::env(ECO_RECORD)]
set header 1
while { [gets $record line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { $header } {
    set header 0
    continue
  }
  set fields [split $line "\t"]
  if { [llength $fields] < 4 } {
    error "eco: record line '$line' has fewer than four fields"
  }
  lappend rows [lrange $fields 0 3]
}
close $record
if { [llength $rows] == 0 } {
  error "eco: the record $::env(ECO_RECORD) moves no pin"
}

# Checks against the base, before any change
set changed {}
foreach row $rows {
  lassign $row name pin from to
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  set now [expr { $net eq "NULL" ? "-" : [$net getName] }]
  if { $now ne $from } {
    error "eco: $name/$pin is on $now, the record says $from"
  }
  foreach item [list $from $to] {
    if { $item ne "-" && $item ni $changed } {
      lappend changed $item
    }
  }
}

# Connections
# Spare cells and their tie nets are dont_touch, which the database enforces on every
# connection, so the flags come off for the change and go back on the tie nets.
set held_nets {}
foreach row $rows {
  lassign $row name pin from to
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  if { $from ne "-" } {
    set net [$block findNet $from]
    if { [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
    $iterm disconnect
  }
  set net [$block findNet $to]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $to]
    puts "eco: new net $to"
  }
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
  $iterm connect $net
  puts "eco: $name/$pin $from -> $to"
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Every net whose pins changed loses its wires, to be routed again
set wired 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr wired
  }
}

# No input left open on a used cell, no output with more than one driver
foreach name [lsort -unique [lmap row $rows { lindex $row 0 }]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      error "eco: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach name $changed {
  set drivers 0
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    }
  }
  if { $drivers > 1 } {
    error "eco: net $name has $drivers drivers"
  }
}

# How far each moved pin reaches: from its cell to the driver of the net that an input joins, or
# to the farthest load of the net that an output drives, centre to centre
proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}
set dbu [$block getDbUnitsPerMicron]
foreach row $rows {
  lassign $row name pin from to
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  lassign [center $inst] x y
  set farthest 0
  set far_name "-"
  foreach other_iterm [[$block findNet $to] getITerms] {
    set other [$other_iterm getInst]
    if { $other eq $inst || ([$iterm isInputSignal] && ![$other_iterm isOutputSignal]) } {
      continue
    }
    lassign [center $other] ox oy
    set distance [expr { (abs($ox - $x) + abs($oy - $y)) / $dbu }]
    if { $distance >= $farthest } {
      set farthest $distance
      set far_name [$other getName]
    }
  }
  puts [format "eco distance: %s/%s %s %.1f um to %s" $name $pin $to $farthest $far_name]
}

set list [open $::env(CHANGED_NETS) w]
puts $list [join [lsort $changed] "\n"]
close $list
puts "eco: [llength $rows] pins moved, [llength $changed] nets changed, $wired of them had wires"
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
