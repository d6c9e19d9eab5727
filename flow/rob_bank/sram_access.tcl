# Routing blockages beside the SRAM pins: added before global routing, taken out after detailed routing
#
# The SRAM's M4 pins are 24 nm squares, 24 nm short of its own supply bars. A
# via dropped onto one from M3 or M5 needs an M4 patch for the layer's least
# area, and the patch reaches into the bar. With M3 and M5 blocked in a strip
# along the pin edge, every pin is reached by an M4 wire from the left. The
# same file serves both hooks, so it removes the strips where it finds them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set layers [lmap name {M3 M5} {$tech findLayer $name}]

# Strips from 0.3 um left of each SRAM to 0.1 um inside it
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - round(0.3 * $dbu)}] [$box yMin] [expr {[$box xMin] + round(0.1 * $dbu)}] [$box yMax]]
  }
}

set found {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] in $layers && [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] in $boxes} {
    lappend found $obstruction
  }
}

if {[llength $found]} {
  foreach obstruction $found {
    odb::dbObstruction_destroy $obstruction
  }
  puts "sram_access: [llength $found] blockages removed"
} else {
  foreach box $boxes {
    foreach layer $layers {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
  puts "sram_access: [expr {[llength $boxes] * [llength $layers]}] blockages added"
}
