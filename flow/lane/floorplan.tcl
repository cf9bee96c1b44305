# Lane floorplan

source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops first, so that the outline counts the scan flops' area
source flow/scan/swap.tcl

# Measure the cells and macros
set tap_cell [$db findMaster $tap_master]
set row_height [expr {[$tap_cell getHeight] / double($dbu)}]
set site_width [expr {[[$tap_cell getSite] getWidth] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find the macros by master and instance name
proc macro_by_index {block master_name pattern count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp $pattern [$inst getName] -> index]} {
      error "floorplan: [$inst getName] is a $master_name outside the expected instances"
    }
    dict set found $index $inst
  }
  if {[dict size $found] != $count} {
    error "floorplan: found [dict size $found] $master_name macros, expected $count"
  }
  return $found
}
set boundary [macro_by_index $block $boundary_macro {u_bbuf\.u_mem([0-7])\.u_macro$} 8]
set line [macro_by_index $block $line_macro {u_lbuf\.u_mem_(lo|hi)\.u_macro$} 2]
set boundary_master [$db findMaster $boundary_macro]
set line_master [$db findMaster $line_macro]
set boundary_width [expr {[$boundary_master getWidth] / double($dbu)}]
set boundary_height [expr {[$boundary_master getHeight] / double($dbu)}]
set line_width [expr {[$line_master getWidth] / double($dbu)}]
set line_height [expr {[$line_master getHeight] / double($dbu)}]

# Derive the core from the area
# Taps form a checkerboard, one in every row each two tap distances, plus one at each row end.
set pair_width [expr {2 * $boundary_width + $pin_channel}]
set tap_area [expr {[$tap_cell getWidth] * [$tap_cell getHeight] / double($dbu) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $outline_aspect)}]
set core_width [expr {max($core_width, 4 * $pair_width + $centre_gap_min)}]
set core_height [expr {$core_area / $core_width}]
set tap_estimate [expr {$core_height / $row_height * ($core_width / (2 * $tap_distance) + 2) * $tap_area}]
set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $target_utilization}]
set core_height [expr {$core_area / $core_width}]

# Snap to whole sites and an even row count, so that a mirrored lane keeps the row pattern
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $core_width $core_height $rows $die_ux $die_uy]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $platform/openRoad/make_tracks.tcl
flow_layers

# Place the boundary buffer along the outer (south) edge
# Pairs face each other across a pin channel, since every macro pin is on its west edge in R0.
# Bank 0 stands west of the centre gap and bank 1 east of it, so each pair shares its address wires.
proc place_pair {low high x y width channel} {
  place_macro -macro_name [$low getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$high getName] -location [list [expr {$x + $width + $channel}] $y] \
    -orientation R0 -exact
}
set east_start [expr {$core_ux - 2 * $pair_width}]
set east_start [expr {floor($east_start / $site_width) * $site_width}]
place_pair [dict get $boundary 0] [dict get $boundary 1] $core_lx $core_ly $boundary_width $pin_channel
place_pair [dict get $boundary 2] [dict get $boundary 3] [expr {$core_lx + $pair_width}] $core_ly \
  $boundary_width $pin_channel
place_pair [dict get $boundary 4] [dict get $boundary 5] $east_start $core_ly $boundary_width $pin_channel
place_pair [dict get $boundary 6] [dict get $boundary 7] [expr {$east_start + $pair_width}] $core_ly \
  $boundary_width $pin_channel
set centre_gap_lx [expr {$core_lx + 2 * $pair_width}]
set centre_gap_ux $east_start
puts [format "floorplan: centre gap %.3f um wide" [expr {$centre_gap_ux - $centre_gap_lx}]]

# Place the line buffer near the inner (north) edge at the centre
# The macros' M4 pins sit on tracks when their origin is a multiple of 2.16 um from the core's corner.
set centre_x [expr {($core_lx + $core_ux) / 2}]
set line_lx [expr {round(($centre_x - $pin_channel / 2 - $line_width) / $site_width) * $site_width}]
set pin_grid [expr {8 * $row_height}]
set line_ly [expr {$core_ly + floor(($core_uy - $line_buffer_drop - $line_height - $core_ly) / $pin_grid) * $pin_grid}]
place_pair [dict get $line lo] [dict get $line hi] $line_lx $line_ly $line_width $pin_channel

# Keep logic out of the pin channels
set channels {}
foreach left {0 2 4 6} {
  set inst [dict get $boundary $left]
  set x [expr {[lindex [$inst getLocation] 0] / double($dbu) + $boundary_width}]
  lappend channels [list $x $core_ly [expr {$x + $pin_channel}] [expr {$core_ly + $boundary_height}]]
}
set x [expr {$line_lx + $line_width}]
lappend channels [list $x $line_ly [expr {$x + $pin_channel}] [expr {$line_ly + $line_height}]]
foreach channel $channels {
  create_blockage -region $channel
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Build the power grid
# Straps on M5 and M6 run over the macros, which block M1 to M4 only, and the M6 straps are the lane's
# supply pins. VDD and VSS alternate on M6 every half pitch with a VDD strap on the core's centre line,
# so that a lane mirrored about x shows each net on the same tracks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
set m6_spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}]
set m6_offset [expr {fmod($core_height / 2 - $strap_m6_pitch / 2, $strap_m6_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $m6_spacing \
  -pitch $strap_m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Place the pins
# The inner (north) edge takes the broadcast beat with the clock at its centre, and the outer (south)
# edge the output beat in the centre gap between the banks. Configuration, BIST and scan go to the sides,
# above the boundary macros.
proc ports {block pattern} {
  set names {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getSigType] eq "SIGNAL"} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}
set inner_ports [concat [ports $block in_valid] [ports $block in_tag*] [ports $block in_data*] \
  [ports $block in_hold]]
set outer_ports [concat [ports $block out_valid] [ports $block out_data*] [ports $block out_hold] \
  [ports $block out_idle]]
set west_ports [concat [ports $block rst_n] [ports $block cfg_*] [ports $block test_mode] \
  [ports $block scan_en] [ports $block scan_in*]]
set east_ports [concat [ports $block bist_*] [ports $block scan_out*]]

place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre_x $die_uy] -force_to_die_boundary

set inner_half [expr {[llength $inner_ports] * $pin_pitch_inner / 2 + 1.0}]
set outer_half [expr {[llength $outer_ports] * $pin_pitch_outer / 2 + 0.5}]
if {$centre_x + $outer_half > $centre_gap_ux || $centre_x - $outer_half < $centre_gap_lx} {
  error "floorplan: [llength $outer_ports] output pins do not fit the centre gap"
}
set side_ly [expr {$core_ly + $boundary_height + $macro_halo + 1.0}]
set side_uy [expr {$core_uy - 1.0}]
set_io_pin_constraint -pin_names $inner_ports -region \
  top:[expr {$centre_x - $inner_half}]-[expr {$centre_x + $inner_half}]
set_io_pin_constraint -pin_names $outer_ports -region \
  bottom:[expr {$centre_x - $outer_half}]-[expr {$centre_x + $outer_half}]
set_io_pin_constraint -pin_names $west_ports -region left:$side_ly-$side_uy
set_io_pin_constraint -pin_names $east_ports -region right:$side_ly-$side_uy
set_io_pin_constraint -group -order -pin_names [ports $block scan_in*]
set_io_pin_constraint -group -order -pin_names [ports $block scan_out*]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

# Report the utilization the outline was derived for
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
set report [open $reports/floorplan.txt w]
foreach {label value} [list \
    "cell area um2" [format %.1f $cell_area] \
    "macro area um2" [format %.1f $macro_area] \
    "core um" [format "%.3f x %.3f" $core_width $core_height] \
    "die um" [format "%.3f x %.3f" $die_ux $die_uy] \
    "utilization %" [format %.2f $utilization]] {
  puts "floorplan: $label $value"
  puts $report "$label: $value"
}
close $report

source flow/common/save.tcl
