# ackagg placement: global placement, scan stitching, repair, detailed placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/report.tcl

read_db $build_dir/floorplan/ackagg.odb
load_design_settings
set block [ord::get_db_block]
set reports $build_dir/place
file mkdir $reports

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chains
# Stitched by location now that every flip-flop has its place.
scan_stitch $block $scan_chains $lockup_cell

# release the regions
# They have steered global placement. Repair adds buffers on nets between units,
# and the legalizer would drag each one into its driver's fence, so the fences
# go before repair.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# port buffers
# Every port gets a buffer of its own, so that no port drives or is driven
# by logic straight from the pin. Sign-off asks for one at each port that
# switches.
buffer_ports -inputs -outputs

# repair
# scan_en reaches every scan cell and clock gate, so repair builds its buffer tree here.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
# They take the functional view, with scan_en held low as in sign-off.
set_case_analysis 0 [get_ports scan_en]
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt]} {
    error "the constraints leave ports, clocks or endpoints open, see $reports/check_setup.txt"
}
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/timing.txt
report_tns -digits 1 >> $reports/timing.txt
report_design_area >> $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/timing.txt
report_cells_by_unit $reports/units.txt
report_paths_by_unit $reports/paths_by_unit.txt
report_net -digits 1 scan_en > $reports/scan_en.txt

write_db $build_dir/place/ackagg.odb
write_def $build_dir/place/ackagg.def
write_verilog $build_dir/place/ackagg.v
