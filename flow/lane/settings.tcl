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

# Clock tree
# The trunks run on M5, whose resistance is a third of the platform's estimate for clock wires.
set clock_estimate_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 20
# Repair would swap the clock gates to SLVT, which the specification keeps for data paths.
set clock_gate_dont_use {ICG*_ASAP7_75t_SL}
set port_buffer BUFx2_ASAP7_75t_L

# Timing repair
# Hold is repaired past zero, because sign-off extracts the wires afresh, and a lane timed flat inside
# the top reads up to 6 ps worse hold than alone.
set setup_margin 10
set cts_hold_margin 12
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Route and fill
# Global routing holds back a share of each layer's tracks, and M2 keeps the most for pin access.
# The output bus runs down to its pins on M3 and M5 in the centre gap, and M6 carries most of the long
# wires there, so these three keep the least: at 0.25 all three overflowed in the gap.
set route_adjustments {M2 0.3 M3 0.15 M4 0.2 M5 0.1 M6 0.1}
# Fill takes both flavours, because a row gap beside an SLVT cell needs an SLVT implant.
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Timing ECO
# The margins apply to extracted wires, and the delay cell goes before each hold endpoint that repair leaves.
set eco_setup_margin 0
set eco_hold_margin 6
set eco_hold_cell HB2xp67_ASAP7_75t_L
