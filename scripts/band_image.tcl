# Picture of the supply grid over part of the macro band: M8 and M9 only
#
#   BAND_DEF=layout.def BAND_IMAGE=out.png BAND_AREA="x1 y1 x2 y2" openroad -exit -no_splash scripts/band_image.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(BAND_DEF)

set options [list {Nets/Signal false} {Nets/Clock false} {Instances/StdCells/* false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6 V7} {
    lappend options [list Layers/$layer false]
}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -area $::env(BAND_AREA) -resolution 0.04 {*}$arguments $::env(BAND_IMAGE)
