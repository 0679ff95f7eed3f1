# usage: QT_QPA_PLATFORM=offscreen DEF_FILE=layout.def IMAGE_FILE=layout.png openroad -no_init -exit scripts/picture.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_2048x39 fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF_FILE)

set width 1600
if { [info exists ::env(IMAGE_WIDTH)] } {
  set width $::env(IMAGE_WIDTH)
}

# macros, cells, pins and signal wires, without the supply grid
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE_FILE)
