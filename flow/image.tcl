# Picture of the placed design, from its DEF

set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $build_dir/$stage/ackagg.def

# cells and macros only, without the grid and the signal nets
save_image -resolution 0.1 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    $build_dir/$stage/ackagg.png
