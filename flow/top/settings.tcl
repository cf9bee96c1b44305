# Top layout settings

# Libraries
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set lane_master_name pss_lane

# Floorplan
# Region widths around the lanes, in um. The outline follows from them and the lane's abstract.
set west_column 20.0
set east_column 30.0
set south_band 30.0
set north_band 25.0
set channel_max 12.0
set core_margin 1.08
set lane_x_grid 0.576
set lane_y_grid 0.048
set macro_halo 2.0
set reset_box_width 12.0
set reset_box_height 5.4
set drain_box_width 10.0
set drain_box_height 3.0
set mouth_depth 8.0
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pixel_pin_span 120.0
set link_pin_span 14.0
set link_pin_margin 1.0

# Chip return bus over every third M7 track
set reserved_layer M7
set reserved_every 3

# Power grid
set rail_width 0.018
set strap_m7_width 0.032
set strap_m7_spacing 0.032
set strap_m7_pitch 3.84
set mesh_width 1.5
set mesh_spacing 1.0
set mesh_pitch 5.0
set mesh_offset 1.0
set lane_cut_pitch 0.078
set mesh_cut_pitch 0.114
set channel_stack_every 4
set lane_centre_half 0.7

# Bumps
set bump_pitch 50.0
set bump_pad 20.0
set bump_point_step 5.0
set supply_volts 0.70

# Scan
# The chain counts come from the package, and each top chain may hold at most 480 flip-flops.
set scan_package rtl/pss_pkg.sv
set chain_max 480
set lockup_master DLLx1_ASAP7_75t_L
set port_buffer_master BUFx2_ASAP7_75t_L

# Placement
# Repairs keep a margin on the slew limit, since sign-off's extraction reads the long scan enable nets slower.
set place_density 0.60
set slew_margin 15
set max_wire_length 160

# Clock tree
# LVT buffers, wires estimated on M5, and a tight skew limit: the port budgets count from the mean arrival at
# the registers, so a port register that the tree reaches early pays the difference in hold padding and then in
# setup, and the lanes' own trees need room within the specification's 100 ps across the hierarchy.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set clock_cluster_size 24
set hold_margin 5

# Hold
# The delay cells serve hold repair alone, as the specification's budget of hold buffers assumes.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set route_iterations 64
set route_congestion_rounds 100

# Finish
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
