set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
  read_lef $view
}
read_def $::env(IN)

# Supply straps hide the cells at this scale, so the picture leaves them out.
# Cells under a pixel are not drawn, so placement density stands for them.
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Layers/M5 false
  Layers/M6 false
  Layers/M4 false
  {Heat Maps/Placement Density} true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(OUT)
