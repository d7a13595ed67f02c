# Picture of the finished trial top, from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)

# cells, the block, pins and signal wires, without the power grid, the
# taps, decaps and fillers
gui::show {
    save_image -resolution 0.2 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Instances/Physical/* false} \
        $::env(IMAGE)
    gui::hide
} false
