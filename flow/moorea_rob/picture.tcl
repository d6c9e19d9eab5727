# Layout picture of the top from its DEF

set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(BANK_LEF)
read_def $def_file

# Cells and macros without the supply grid, whose rails would cover the rows. Cells are drawn
# only above a few pixels, so the image is taken at 0.1 um a pixel and scaled down by make.
# A routed picture keeps the signal layers above M3, which carry the top's long wires.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set hidden {M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if { [info exists ::env(PICTURE_WIRES)] } {
  set hidden {M2 M3 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$options $png_file
