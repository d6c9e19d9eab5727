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
# The SRAMs count in the 52% as in the plan's 60 x 120 um. The core is twice as
# tall as it is wide, rounded up to whole rows (0.27 um) and sites (0.054 um).
set utilization 0.52
set aspect 2.0
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row 0.270
set site 0.054
set width [expr {ceil(sqrt($core_area / $aspect) / $site) * $site}]
set height [expr {ceil($width * $aspect / $row) * $row}]

# Die
# A margin of four rows leaves room for the pins and the row ends.
set margin [expr {4 * $row}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set out [open $::env(DIE_MK) w]
puts $out "# cells [format %.1f $cell_area] um2, SRAMs [format %.1f $macro_area] um2, utilization $utilization"
puts $out "export CORE_AREA = [format {%.3f %.3f %.3f %.3f} $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]"
puts $out "export DIE_AREA = 0 0 [format {%.3f %.3f} $die_width $die_height]"
close $out
puts "core [format %.2f $width] x [format %.2f $height] um, die [format %.2f $die_width] x [format %.2f $die_height] um"
