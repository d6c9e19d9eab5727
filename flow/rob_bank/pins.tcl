# Pin plan of rob_bank
#
# Top edge: the interface toward the top, clock included, at its left end, and
# the dispatch and free-list pins along the rest. Bottom edge: the writeback
# ports. In R180 the same plan puts the left-arm partitions' interface at the
# inner corner. The placement step sources this file again, so the constraints
# hold when it places the pins anew.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

set interface [ports_matching {core_reset test_mode scan_en scan_in* scan_out* retire_* window_* flush_active walk_* exception_* mbist_*}]
set dispatch [ports_matching {dispatch_* freelist_*}]
set writeback [ports_matching {writeback_p*}]

set placed [concat clk $interface $dispatch $writeback]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    error "pins.tcl: port $name has no place in the pin plan"
  }
}

# Clock
# The clock pin sits at the left corner of the top edge, where the top's tree
# reaches all four partitions.
set top [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name clk -layer M5 -location [list 0.588 [expr {$top - 0.042}]] -pin_size {0.024 0.084}

# Regions
# Pins take every second M5 track (0.096 um). The interface is packed from
# 1 um off the left corner, with a fifth spare.
set pitch 0.096
set interface_end [expr {1.0 + 1.2 * [llength $interface] * $pitch}]
set_io_pin_constraint -region top:1-[format %.3f $interface_end] -pin_names $interface
set_io_pin_constraint -region top:[format %.3f [expr {$interface_end + 0.5}]]-[format %.3f [expr {$width - 1.0}]] -pin_names $dispatch
set_io_pin_constraint -region bottom:1-[format %.3f [expr {$width - 1.0}]] -pin_names $writeback

place_pins -hor_layers M4 -ver_layers M5 -min_distance $pitch
