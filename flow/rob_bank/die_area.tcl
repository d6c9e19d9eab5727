# Core and die of rob_bank from the synthesized netlist, written as make variables

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_verilog $::env(NETLIST)
link_design rob_bank
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Area
# Flops count at their scan twin's size, because the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core
# The outline was frozen with the RTL, when the netlist (flops at their scan twin's size)
# and the two SRAMs filled 52% of it, twice as tall as wide in whole rows and sites. It stays
# at that size, and the top is floorplanned around it. Since the partition took the thin
# cells, its netlist fills less of it, and layout brings it to about the target.
set width 44.388
set height 88.830
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]

# Die
# A margin of four rows (0.27 um) leaves room for the pins and the row ends.
set margin [expr {4 * 0.270}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set out [open $::env(DIE_MK) w]
puts $out "# cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2, utilization [format %.3f $utilization]"
puts $out "export CORE_AREA = [format {%.3f %.3f %.3f %.3f} $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]"
puts $out "export DIE_AREA = 0 0 [format {%.3f %.3f} $die_width $die_height]"
close $out
puts "core [format %.2f $width] x [format %.2f $height] um, die [format %.2f $die_width] x [format %.2f $die_height] um, netlist and SRAMs [format %.1f [expr {100 * $utilization}]]%"
