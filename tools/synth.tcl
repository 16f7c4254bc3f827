# ackagg synthesis with gatesyn
# usage: gatesyn tools/synth.tcl OUT_DIR

set out_dir [lindex $argv 0]
set libs $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# slow corner cells, LVT first
foreach group {SIMPLE AO OA INVBUF} {
    foreach vt {LVT SLVT} {
        read_liberty [glob $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The RTL instantiates the RVT clock gate, and the port drivers are RVT buffers.
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# register file, last because its view is in ns and pF
read_liberty $libs/fakeregfile_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# barred cells
# Flip-flops are DFFHQN only, because each has an SDFH twin for the scan swap
# after the floorplan. DFFHQx4 has none. The x1p and xp cells crowd pins.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
}
unset_dont_use ICGx1_ASAP7_75t_R

# register rules
# Registers keep their names and their polarity so that the RTL checks and the
# equivalence check can pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit that the top instantiates keeps its boundary, so that placement
# regions and reports find all of its cells by name.
set_keep_hierarchy {
    ackagg_control ackagg_ingress ackagg_cmd_slot ackagg_bank_arbiter ackagg_station
    ackagg_bank ackagg_east_buffer ackagg_link_arbiter ackagg_egress_link ackagg_pt_station
}
set_thread_count $::env(SYNTH_THREADS)

# Threshold mix
# SLVT twins count as larger by this share, which holds them near a fifth of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

read_rtl -top ackagg -parameter NUM_BANKS=$::env(NUM_BANKS) [lsort [glob $::env(RTL_DIR)/*.v]]
set ::flow_scan_free 0
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/ackagg.v
