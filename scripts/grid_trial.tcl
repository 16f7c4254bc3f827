# Grid trial: the band's M9 and M8 scripts applied to a routed DEF
#
#   GRID_DEF=in.def GRID_OUT=out.def openroad -exit -no_splash scripts/grid_trial.tcl
#
# Only M8, V8 and M9 change, so a trial of the drop needs no new route.
# Feed points for the changed layout come from scripts/bump_sites.py.

set repo [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $repo/flow
if {![info exists ::env(REPO_DIR)]} { set ::env(REPO_DIR) $repo }
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/ackagg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/pdn_band.tcl
source $flow_dir/pdn_bars.tcl

foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "grid trial: $name is not connected" }
}
write_def $::env(GRID_OUT)
