# ackagg functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock
# axi_clk is clk divided by two outside the block at the same root, so both
# clocks start at 0 and every path between them is timed as synchronous.
create_clock -name axi_clk -period 1882 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# between the clocks
# The chip divides axi_clk from the core root, so its pin may arrive up to
# 40 ps from clk's either way. Paths between the clocks carry that on top.
set_clock_uncertainty -setup 70 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 70 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 48 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 48 -from [get_clocks axi_clk] -to [get_clocks clk]

# scan held off
# scan_en is 0 in this mode; shift paths through SI are timed in the shift mode.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its own delay gets a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival axi_clk]

# ingress links
set_input_delay {*}$core_edge -max 520 [get_ports {in_valid* in_record*}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_valid* in_record*}]
set_output_delay {*}$core_edge -max 520 [get_ports in_ready*]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready*]

# egress links
set_input_delay {*}$core_edge -max 470 [get_ports out_ready*]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready*]
set_output_delay {*}$core_edge -max 470 [get_ports {out_valid* out_ack*}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_valid* out_ack*}]

# pass-through
set_input_delay {*}$core_edge -max 380 [get_ports {pt_in_valid pt_in_flit*}]
set_input_delay {*}$core_edge -min 0 [get_ports {pt_in_valid pt_in_flit*}]
set_output_delay {*}$core_edge -max 380 [get_ports {pt_out_valid pt_out_flit*}]
set_output_delay {*}$core_edge -min 0 [get_ports {pt_out_valid pt_out_flit*}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
    s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_edge -max 940 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 940 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# resets
# Both resets are synchronous and registered at the pin, so half a period of
# their own clock is left for the wire to the first register.
set_input_delay {*}$core_edge -max 470 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max 940 [get_ports axi_rst_n]
set_input_delay {*}$axi_edge -min 0 [get_ports axi_rst_n]

# scan ports
# They carry no data in this mode but keep a budget, so that the stitched
# chains stay timed and no port is left open.
set_input_delay {*}$core_edge -max 470 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 470 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
