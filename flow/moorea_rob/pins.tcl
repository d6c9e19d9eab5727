# Top pin placement on the edges of the L

eval [exec python3 $::env(MOOREA_ROB_FLOW)/outline.py tcl --lef $::env(BANK_LEF)]
set ::outline_arm_x $outline_arm_x
set ::outline_arm_y $outline_arm_y
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins on horizontal edges are vertical M5 shapes, pins on vertical edges horizontal M4 shapes,
# each on a track (offset 0.012, pitch 0.048) and inside the die.
set ::pin_depth 0.24
proc on_track { value } {
  return [expr { round(($value - 0.012) / 0.048) * 0.048 + 0.012 }]
}
# The router takes the notch for an obstruction, and a wide one, so a pin that ends on its
# edge or near it breaks the spacing to wide metal (M4 and M5: 0.072). Pins on the two notch
# edges therefore stop 0.08 short of the edge.
set ::notch_setback 0.08
proc setback { on_notch } {
  return [expr { $on_notch ? $::notch_setback : 0.0 }]
}
proc pin_on_horizontal { name x edge_y inward } {
  set gap [setback [expr { abs($edge_y - $::outline_arm_y) < 0.001 }]]
  set y [expr { $edge_y + $inward * ($::pin_depth / 2 + $gap) }]
  place_pin -pin_name $name -layer M5 -location [list [on_track $x] $y] -pin_size [list 0.024 $::pin_depth]
}
proc pin_on_vertical { name edge_x y inward } {
  set gap [setback [expr { abs($edge_x - $::outline_arm_x) < 0.001 }]]
  set x [expr { $edge_x + $inward * ($::pin_depth / 2 + $gap) }]
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y]] -pin_size [list $::pin_depth 0.024]
}

# Partition pin that a port feeds straight through, past at most one port buffer. A net that
# reaches several partitions (clk, scan_en, test_mode) is no feed-through and has its own place.
proc bank_pin_of { bterm } {
  set net [$bterm getNet]
  foreach hop {0 1} {
    if { $net eq "NULL" || $net eq "" } {
      return ""
    }
    set bank_pins {}
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$master getName] eq "rob_bank" } {
        lappend bank_pins $iterm
      } elseif { [llength [$master getMTerms]] <= 4 && [$iterm isInputSignal] } {
        foreach other [[$iterm getInst] getITerms] {
          if { [$other isOutputSignal] } {
            set next [$other getNet]
          }
        }
      }
    }
    if { [llength $bank_pins] == 1 } {
      return [lindex $bank_pins 0]
    }
    if { [llength $bank_pins] > 1 } {
      return ""
    }
    set net $next
  }
  return ""
}

set placed {}
set corner_side {}

# Ports that feed a partition pin straight through
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set iterm [bank_pin_of $bterm]
  if { $iterm eq "" } {
    continue
  }
  set inst [$iterm getInst]
  set inst_box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set bottom [expr { [$inst_box yMin] / double($dbu) }]
  set top [expr { [$inst_box yMax] / double($dbu) }]
  set on_bottom [expr { abs($y - $bottom) < abs($y - $top) }]
  set orient [$inst getOrient]
  set name [$bterm getName]

  if { $orient eq "R0" && $on_bottom } {
    # Writeback of u_bank0 and u_bank1: outer edge of the bottom arm
    pin_on_horizontal $name $x 0 1
  } elseif { $orient eq "R0" } {
    # Dispatch and free list of u_bank0 and u_bank1: notch edge above the partition
    pin_on_horizontal $name $x $outline_arm_y -1
  } elseif { !$on_bottom } {
    # Writeback of u_bank2 and u_bank3: outer edge of the left arm
    pin_on_horizontal $name $x $outline_die_y -1
  } else {
    # Dispatch and free list of u_bank2 and u_bank3: notch edge next to the inner corner
    lappend corner_side [list $name $x]
    continue
  }
  lappend placed $name
}

# Clock and core reset at the inner corner, the clock's trunk point
pin_on_vertical clk $outline_arm_x [expr { $outline_arm_y + 0.2 }] -1
pin_on_horizontal rst_n [expr { $outline_arm_x + 0.3 }] $outline_arm_y -1
lappend placed clk rst_n

# Clusters 2 and 3 up the notch edge from the inner corner: cluster 2 lowest, and within a
# cluster the partition pin furthest left lowest, so that the wires through the band above
# the corner do not cross
set corner_side [lsort -real -index 1 $corner_side]
set y [expr { $outline_arm_y + 0.6 }]
foreach entry $corner_side {
  pin_on_vertical [lindex $entry 0] $outline_arm_x $y -1
  lappend placed [lindex $entry 0]
  set y [expr { $y + 0.096 }]
}
puts [format "cluster 2 and 3 pins up to %.2f um above the inner corner" [expr { $y - $outline_arm_y }]]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Sequence ring and retire port along the notch edge next to the inner corner
set x [expr { $outline_arm_x + 0.8 }]
foreach name [ports_matching $block {dispatch_ready dispatch_valid dispatch_group* dispatch_mask* dispatch_pc* freelist_retire_*}] {
  pin_on_horizontal $name $x $outline_arm_y -1
  lappend placed $name
  set x [expr { $x + 0.192 }]
}

# Flush at the end of the bottom arm, top of the far edge next to the notch channel
set y [expr { $outline_arm_y - 1.0 }]
foreach name [ports_matching $block {flush_*}] {
  pin_on_vertical $name $outline_die_x $y -1
  lappend placed $name
  set y [expr { $y - 0.192 }]
}

# AHB up the left edge from the outer corner, TAP and scan along the bottom edge
set y 1.0
foreach name [ports_matching $block {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hresp hrdata*}] {
  pin_on_vertical $name 0 $y 1
  lappend placed $name
  set y [expr { $y + 0.192 }]
}
set x 1.0
foreach name [ports_matching $block {tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*}] {
  pin_on_horizontal $name $x 0 1
  lappend placed $name
  set x [expr { $x + 0.192 }]
}

# Every signal port has a place
set missing {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] > 0 } {
  error "ports without a place in the pin plan: [lrange $missing 0 20]"
}
puts "placed [llength $placed] pins"
