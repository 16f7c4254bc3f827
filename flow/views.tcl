# ackagg hand-off views: abstract LEF and a timing model of one corner

set view_corner $::env(VIEW_CORNER)
if {$view_corner ni {slow fast}} {
    error "VIEW_CORNER is $view_corner, not slow or fast"
}

# libraries of the corner alone
set flow_corners [list $view_corner]
source [file join [file dirname [info script]] setup.tcl]

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set final_dir [setting VIEW_SOURCE $build_dir/final]
set views_dir [setting VIEWS_DIR $build_dir/views]
set view_sdc [setting VIEW_SDC $build_dir/views_run/ackagg_func_undriven.sdc]

# design and parasitics
read_db $final_dir/ackagg.odb
read_spef $final_dir/ackagg.spef

# functional constraints on the built tree
# The copy of the SDC has no set_driving_cell, because the model would count
# that driver into every arc of the clock ports. flow_scan_free stays unset,
# so the SDC holds scan_en at 0 as in the sign-off's functional mode.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
write_timing_model -library_name ackagg_$view_corner -cell_name ackagg $views_dir/ackagg_$view_corner.lib

# abstract
# Pins stay on their M4 and M6 shapes, and every layer that the block uses is
# blocked over the whole die.
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/ackagg.lef
}
