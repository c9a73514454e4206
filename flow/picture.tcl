# Layout picture

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach name {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
              fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $lef_dir/$name.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and the middle signal layers
gui::set_display_controls "Layers/*" visible false
foreach layer {M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
