# Picture of a routed level with its spare cells highlighted

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if { [info exists ::env(BANK_LEF)] } {
  read_lef $::env(BANK_LEF)
}
read_def $::env(PICTURE_DEF)

# Cells without wires, supplies or fillers
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}

# The picture covers the die exactly, so each spare's box maps to pixels, and ImageMagick
# draws it over the picture: highlighting needs the interactive window.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set resolution $::env(PICTURE_RESOLUTION)
set x0 [expr { [$die xMin] / double($dbu) }]
set y1 [expr { [$die yMax] / double($dbu) }]
save_image -resolution $resolution -area [list $x0 [expr { [$die yMin] / double($dbu) }] \
  [expr { [$die xMax] / double($dbu) }] $y1] {*}$options $::env(PICTURE_PNG)

# Each cell filled, and each set framed 2 um wide of its cells, so that sets show when scaled down
proc pixels { xmin ymin xmax ymax } {
  global x0 y1 resolution
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "rectangle %d,%d %d,%d " [expr { round(($xmin / double($dbu) - $x0) / $resolution) }] \
    [expr { round(($y1 - $ymax / double($dbu)) / $resolution) }] [expr { round(($xmax / double($dbu) - $x0) / $resolution) }] \
    [expr { round(($y1 - $ymin / double($dbu)) / $resolution) }]
}
set cells ""
set count 0
set sets [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(spare_\d+)_} [$inst getName] -> set_name] } {
    continue
  }
  set box [$inst getBBox]
  append cells [pixels [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend sets $set_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr count
}
set frames ""
set margin [expr { 2 * $dbu }]
dict for {set_name boxes} $sets {
  set xs [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]
  set ys [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]
  append frames [pixels [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
    [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
}
exec convert $::env(PICTURE_PNG) -fill {rgba(255,0,255,0.9)} -stroke none -draw $cells \
  -fill none -stroke magenta -strokewidth [expr { max(2, round(0.3 / $resolution)) }] -draw $frames $::env(PICTURE_PNG)
puts "picture: $count spare cells in [dict size $sets] sets marked"

# Spare cells that an ECO record uses, in green with a 3 um frame each
if { [info exists ::env(SPARE_RECORD)] && $::env(SPARE_RECORD) ne "" } {
  set record [open $::env(SPARE_RECORD)]
  set used {}
  foreach line [split [read $record] "\n"] {
    set name [lindex [split $line "\t"] 0]
    if { [string match "spare_*" $name] && $name ni $used } {
      lappend used $name
    }
  }
  close $record
  set marks ""
  set margin [expr { 3 * $dbu }]
  foreach name $used {
    set box [[$block findInst $name] getBBox]
    append marks [pixels [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  exec convert $::env(PICTURE_PNG) -fill {rgba(0,200,0,0.9)} -stroke none -draw $marks $::env(PICTURE_PNG)
  puts "picture: [llength $used] spare cells used by the record marked"
}
