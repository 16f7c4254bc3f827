# ackagg finish: fill, final views and timing on extracted wires

set flow_corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/stage.tcl

read_db $build_dir/route/ackagg.odb
set ::clock_tree_built 1
load_design_settings
set_propagated_clock [all_clocks]
set reports $build_dir/final
file mkdir $reports

# fill
# Every gap of the rows gets a filler, since the kit's deck wants full rows,
# and each threshold flavour needs its own beside its cells. Decap cells are
# left out, because after routing they can break spacing to the wires.
set filler_cells {}
foreach flavour {L SL R} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final/ackagg.odb
write_def $build_dir/final/ackagg.def
write_verilog $build_dir/final/ackagg.v

# timing on extracted wires
# Shorts that the router left are counted by its checker, so extraction goes
# on past them and the timing still gets reported.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $reports/ackagg.spef

# Timed on the extraction in this two-corner session, hold read about 85 ps
# worse than on the written SPEF, so the SPEF is read back into each corner.
foreach corner $flow_corners {
    read_spef -corner $corner $reports/ackagg.spef
}
report_stage_timing $reports/timing.txt
report_paths_by_unit $reports/paths_by_unit.txt
report_cells_by_unit $reports/units.txt
