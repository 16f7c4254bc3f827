# ackagg block settings, by stage

set design ackagg
set sdc_func $::env(REPO_DIR)/constraints/ackagg_func.sdc

# floorplan
# The outline is three times as wide as it is tall and sized at 48% for the
# scan netlist's cells plus the macros.
set utilization 0.48
set width_over_height 3.0
set core_margin 1.08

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

# pins
set pin_layers {M4 M6}
set south_pin_pitch 0.432

# power grid
set rail_width 0.018
set strap_width 1.6
set m8_pitch 12.96
set m9_pair_spacing 1.7

# placement
set place_density 0.62
set station_width 14.0
set station_height 7.0

# scan
set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_L
