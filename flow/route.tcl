# ackagg detailed route

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/stage.tcl

read_db $build_dir/grt/ackagg.odb
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set reports $build_dir/route
file mkdir $reports

# The guides of the global route stage are read back, so the router follows
# the routes that repair was timed on.
read_guides $build_dir/grt/ackagg.guide
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -or_seed $route_seed -verbose 1

# antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing
# and no diodes are inserted. It stays so that a kit with rules is checked.
check_antennas -report_file $reports/antenna.rpt

write_db $build_dir/route/ackagg.odb
write_def $build_dir/route/ackagg.def
