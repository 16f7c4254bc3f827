# Grid ECO on the released routed database
#
# Only M8, V8 and M9 of the supply nets change. Cells, fill, signal wires and
# the stacks up to M8 stay as they are, so nothing is placed or routed again.

set flow_corners {slow fast}
source $::env(REPO_DIR)/flow/setup.tcl
source $flow_dir/report.tcl
source $flow_dir/stage.tcl

set reports $build_dir/grid
file mkdir $reports
read_db $build_dir/eco/ackagg.odb
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(REPO_DIR)/eco/grid_steps.tcl

foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} { error "grid ECO: $name is not connected" }
}

write_db $reports/ackagg.odb
write_def $reports/ackagg.def
write_verilog $reports/ackagg.v

# timing on wires extracted with the new grid above M7
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $reports/ackagg.spef
foreach corner $flow_corners {
    read_spef -corner $corner $reports/ackagg.spef
}
report_stage_timing $reports/timing.txt
