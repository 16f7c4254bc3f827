# ackagg hand-off views: the abstract, or a timing model of one mode at one corner

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set view_lef [setting VIEW_LEF ""]
set view_mode [setting VIEW_MODE func]
set view_corner [setting VIEW_CORNER slow]
if {$view_mode ni {func shift} || $view_corner ni {slow fast}} {
    error "VIEW_MODE $view_mode and VIEW_CORNER $view_corner: want func or shift, slow or fast"
}

# libraries of the corner alone
set flow_corners [list $view_corner]
source [file join [file dirname [info script]] setup.tcl]
set final_dir [setting VIEW_SOURCE $build_dir/final]
read_db $final_dir/ackagg.odb

# abstract
# Pins stay on their M4 and M6 shapes, and every layer that the block uses is
# blocked over the whole die.
if {$view_lef ne ""} {
    write_abstract_lef -bloat_occupied_layers $view_lef
    exit
}

# parasitics and the mode's constraints on the built tree
# The hand-off SDC of this mode and corner comes without set_driving_cell,
# because the model would count the clock port's driver into every arc.
read_spef [setting VIEW_SPEF $final_dir/ackagg.spef]
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
set view_lib $::env(VIEW_LIB)
write_timing_model -library_name [file rootname [file tail $view_lib]] -cell_name ackagg $view_lib
