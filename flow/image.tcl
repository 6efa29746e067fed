# Picture of a placed level, read from its DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

# cells and macros over the outline, without the grid, the cells' pins or the lower metals
save_image -width $::env(IMAGE_WIDTH) \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Instances/Pins} false} -display_option {{Misc/Instances/Names} false} \
    -display_option {{Layers/M1} false} -display_option {{Layers/M2} false} \
    -display_option {{Layers/M3} false} -display_option {{Layers/M4} false} \
    $::env(IMAGE_PNG)
