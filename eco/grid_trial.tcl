# Grid ECO on a routed DEF, for a trial of the drop before the ECO goes into make
#
#   GRID_DEF=in.def GRID_OUT=out.def openroad -exit -no_splash eco/grid_trial.tcl

set repo [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(REPO_DIR)]} { set ::env(REPO_DIR) $repo }
set platform $::env(FLOW_HOME)/platforms/asap7
source $repo/flow/ackagg.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(GRID_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $repo/eco/grid_steps.tcl

foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "grid ECO: $name is not connected" }
}
write_def $::env(GRID_OUT)
