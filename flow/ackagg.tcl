# ackagg block settings, by stage

set design ackagg
set sdc_func $::env(REPO_DIR)/constraints/ackagg_func.sdc

# floorplan
# The outline is three times as wide as it is tall and sized at 48% for the
# scan netlist's cells plus the macros.
set utilization 0.48
set width_over_height 3.0
set core_margin 1.08

# The outline is fixed since RTL freeze at 449 rows of core (die 370.17 x
# 123.39 um), which 48% gave for the frozen scan netlist. The floorplan still
# reports the rows that the netlist would give.
set outline_rows 449

# The plan's x positions assume a 300 um die and are scaled to the real width.
set plan_width 300.0
set west_end 65.0
set east_start 255.0
set pt_a_x 95.0
set pt_b_x 190.0

# bank columns
set bank_columns 8
set window_pattern {g_bank\[(\d+)\]\.u_bank\..*u_window.*}
set state_pattern {g_bank\[(\d+)\]\.u_bank\..*u_state.*}
set macro_channel 7.0
set pin_keepout 1.0
set macro_halo 0.5

# An M5 track passes this far outside each macro's pin edge.
set pin_track_gap 0.006
set pin_strip_depth 0.2
set pin_strip_gap 0.036

# pins
set pin_layers {M4 M6}
set south_pin_pitch 0.432

# power grid
set rail_width 0.018
set mesh_strip_width 0.2
set edge_strap_offset 1.0
set strap_width 1.6
set m9_pair_spacing 1.7
set band_m9_gap 1.02
set band_reach 15.0
set band_strip_width 2.0
set stack_cut_pitch 0.114
set stack_cuts 2

# placement
set place_density 0.62
set station_width 14.0
set station_height 7.0

# scan
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L

# clock tree
# SLVT buffers keep the insertion delay, and with it the share of the derates,
# short. The sink slew aim stays under the kit's 60 ps clock-pin limit at the
# typical corner with room for routing. Skew is bounded so that the port
# registers stay near the mean arrival that the port budgets count from.
set clock_root_cell BUFx16f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_max_skew 25
set clock_max_sink_slew 55
set macro_clock_pins {rclk wclk}

# Each macro's clock buffer stands in the channel just past the pin keep-out.
# Its delay is first taken as estimated and then as measured.
set macro_tap_cell BUFx12f_ASAP7_75t_SL
set macro_tap_offset 2.0
set macro_tap_delay 25

# One buffer of the chain that delays the AXI tree to the core tree, about
# 20 ps at the slow corner.
set axi_delay_cell BUFx4_ASAP7_75t_SL
set axi_delay_step 20

# repair after the tree
# The register file wants 50 ps of hold at its inputs at every corner, so the
# delay cells that the dont-use list bars elsewhere are freed for hold repair.
# Setup is repaired 20 ps past zero, as room for the step from estimated to
# extracted wires and for the detailed router's detours.
set setup_margin 20
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
# Share of each layer's capacity that global routing keeps free.
set route_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.3}
set route_seed 1
