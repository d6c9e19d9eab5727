# Placement region of the flush_ output stage

# flush_ is registered once more at the end of the bottom arm, next to its pins, so that the
# long run from rob_flush in the corner is a register-to-register path of its own. Global
# placement alone leaves these flops near their source, so they get a region in the channel
# beyond u_bank1. Their port buffers follow the pins.
eval [exec python3 $::env(MOOREA_ROB_FLOW)/outline.py tcl --lef $::env(BANK_LEF)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stage {}
foreach bterm [$block getBTerms] {
  if { ![string match "flush_*" [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  while { $driver ne "NULL" && $driver ne "" } {
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } {
      lappend stage $inst
      break
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set input [$iterm getNet]
      }
    }
    set driver [expr { $input eq "" ? "NULL" : [$input getFirstOutput] }]
  }
}
set stage [lsort -unique $stage]

set far_bank ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "rob_bank" && [regexp {u_bank1$} [$inst getName]] } {
    set far_bank $inst
  }
}
set bank_box [$far_bank getBBox]
set core [$block getCoreArea]
set x0 [$bank_box xMax]
set x1 [$core xMax]
set y0 [$bank_box yMin]
set y1 [expr { round($outline_arm_y * $dbu) }]

set region [odb::dbRegion_create $block flush_stage]
odb::dbBox_create $region $x0 $y0 $x1 $y1
foreach inst $stage {
  $region addInst $inst
}
puts [format "flush stage: %d cells in %.2f x %.2f um beyond u_bank1" [llength $stage] \
  [expr { ($x1 - $x0) / double($dbu) }] [expr { ($y1 - $y0) / double($dbu) }]]
