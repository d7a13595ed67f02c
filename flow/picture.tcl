# Picture of a placed or finished block, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(DEF)

# cells, macros and pins, without the power grid, and the spare cells in
# blue
# The viewer draws highlights only while its window is up, so the picture
# is taken inside it, off screen.
gui::show {
    select -type Inst -name spare_* -highlight 7
    gui::clear_selections
    save_image -resolution 0.25 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Instances/Physical/* false} \
        $::env(IMAGE)
    gui::hide
} false
