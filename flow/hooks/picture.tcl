read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# signal routing and cells; the supply straps on M8 and M9 would cover everything
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/V7} {
  lappend hidden -display_option [list $control false]
}
save_image -resolution 0.8 {*}$hidden $::env(PICTURE_PNG)
