# SRAM placement of rob_bank

# Both SRAMs are written from the dispatch pins and read toward the free-list
# pins, which share the top edge with the top interface at its left end. They
# are stacked against the right edge, just under the top, in R0, so their pins
# (left edge, M4) face the logic and the write and read registers sit between
# them and the dispatch pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "macros.tcl: expected two fakeregfile_128x64 instances, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# Gaps
# 4 um under the top edge's pins and 2.16 um between the two SRAMs
set top_gap [expr {round(4.0 * $dbu)}]
set stack_gap [expr {round(2.16 * $dbu)}]

# Pins on M4 tracks
# Every signal pin must sit on an M4 track, or the router finds no access to
# it. Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, so an SRAM
# moves down by up to seven rows until its pins line up.
set tracks {}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
foreach track [$grid getGridY] {
  dict set tracks $track 1
}
proc on_tracks {master y tracks} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4" && ![dict exists $tracks [expr {$y + ([$box yMin] + [$box yMax]) / 2}]]} {
          return 0
        }
      }
    }
  }
  return 1
}

set row [expr {round(0.270 * $dbu)}]
set y [expr {[$core yMax] - $top_gap}]
foreach inst $srams {
  set master [$inst getMaster]
  set x [expr {[$core xMax] - [$master getWidth]}]
  set y [expr {$y - [$master getHeight]}]
  set y [expr {($y - [$core yMin]) / $row * $row + [$core yMin]}]
  set steps 0
  while {![on_tracks $master $y $tracks]} {
    incr steps
    if {$steps > 7} {
      error "macros.tcl: no row puts the pins of [$inst getName] on M4 tracks"
    }
    set y [expr {$y - $row}]
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "[$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] R0, $steps rows down for the M4 tracks"
  set y [expr {$y - $stack_gap}]
}
