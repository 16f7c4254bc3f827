# ackagg global route and repair on the routed estimates

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/stage.tcl

read_db $build_dir/cts/ackagg.odb
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set reports $build_dir/grt
file mkdir $reports

# capacity
# The lower layers lose room to pin access and the upper ones to the grid's
# via stacks, so both get a larger adjustment than the middle.
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/ackagg.guide

# repair on the routes
global_route -start_incremental
estimate_parasitics -global_routing
report_stage_timing $reports/pre_repair.txt
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# reports
estimate_parasitics -global_routing
report_stage_timing $reports/timing.txt
report_paths_by_unit $reports/paths_by_unit.txt

write_db $build_dir/grt/ackagg.odb
write_def $build_dir/grt/ackagg.def
write_guides $reports/ackagg.guide
