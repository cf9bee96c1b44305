# Lane layout settings

# Cells and macros
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set lockup_entry_master DHLx1_ASAP7_75t_L
set lockup_exit_master DLLx1_ASAP7_75t_L
set boundary_macro fakeram_256x64
set line_macro fakeregfile_64x64

# Floorplan
# The outline follows the cell area at the specification's 53% with the
# proportions of the planned 175 x 110 um lane.
set target_utilization 0.53
set outline_aspect [expr {110.0 / 175.0}]
# A core margin of 2.16 um puts the macros' M4 pins on their tracks.
set core_margin 2.16
set pin_channel 5.0
set macro_halo 1.08
set row_min_width 6.0
set line_buffer_drop 8.1
set centre_gap_min 14.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_inner 0.192
set pin_pitch_outer 0.096

# Power grid
set rail_pitch 0.54
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set strap_m6_width 0.288
set strap_m6_pitch 5.4

# Routing
set min_signal_layer M2
set max_signal_layer M6
set min_clock_layer M4
set supply_pin_layer M6

# Placement
set place_density 0.62
