# Partition and SRAM placement

eval [exec python3 $::env(MOOREA_ROB_FLOW)/outline.py tcl --lef $::env(BANK_LEF)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partitions by master, cluster number from the instance name
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "rob_bank" } {
    continue
  }
  if { ![regexp {u_bank([0-3])$} [$inst getName] -> cluster] } {
    error "partition [$inst getName] has no cluster number"
  }
  lassign $outline_bank(u_bank$cluster) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set banks $cluster $inst
}
if { [dict size $banks] != 4 } {
  error "found [dict size $banks] rob_bank instances, expected 4"
}

# SRAMs
# The two stores stand in one column 40% across the corner, mirrored so that their pin edge
# (the left edge in R0) faces the inner corner, where rob_ring, rob_flush and
# rob_exception_store gather. The strip toward the outer edge stays for the AHB, TAP and
# counters, and the rows on both sides, far over 14 um long, keep a tap in reach.
set srams {}
foreach inst [$block getInsts] {
  if { [string match "fakeregfile_*" [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if { [llength $srams] != 2 } {
  error "found [llength $srams] SRAMs in the top, expected 2"
}
set sram_h [expr { [[[lindex $srams 0] getMaster] getHeight] / double($dbu) }]
set sram_x [expr { round(0.4 * $outline_arm_x / 0.432) * 0.432 }]
# The SRAM's M4 pins stand on the M4 tracks (pitch 0.048) only where the macro's origin does,
# so the column starts on a multiple of 2.16, which is on the rows as well
set sram_y [expr { round(($outline_arm_y / 2 - $outline_sram_gap / 2 - $sram_h) / 2.16) * 2.16 }]
foreach inst $srams {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation MY -exact
  $inst setPlacementStatus FIRM
  set sram_y [expr { $sram_y + $sram_h + $outline_sram_gap }]
}

foreach cluster {0 1 2 3} {
  set box [[dict get $banks $cluster] getBBox]
  puts [format "u_bank%d at %.3f %.3f %s" $cluster [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [[dict get $banks $cluster] getOrient]]
}
