# Top floorplan

source flow/common/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Swap the flops for scan flops and rebuild the reset bypasses before the regions take their cells
source flow/scan/top_swap.tcl
source flow/top/reset_bypass.tcl

# Lane outline from its abstract
set lane_master [[ord::get_db] findMaster $lane_master_name]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
puts "floorplan: lane outline $lane_width x $lane_height um"

# Snap a coordinate down to a grid, with an offset, in um
proc snap_down {value grid {offset 0.0}} {
  return [expr {$offset + $grid * floor(($value - $offset) / $grid + 1e-9)}]
}

# Lane columns
# Lane origins sit on the common period of the M3, M5 and M7 tracks, so that the pins on the inner and
# outer edges stay on the top's tracks. Every gap is snapped down, so no channel exceeds its limit.
set columns [list [snap_down [expr {$west_column + $lane_x_grid}] $lane_x_grid]]
for {set column 1} {$column < 4} {incr column} {
  set previous [lindex $columns end]
  lappend columns [snap_down [expr {$previous + $lane_width + $channel_max}] $lane_x_grid]
}

# Lane rows
# The south row sits on the M4 track period. The north row is mirrored, so its top edge is placed half a
# track off that period to keep the mirrored side pins on the top's M4 tracks.
set south_y [snap_down [expr {$south_band + $lane_y_grid}] $lane_y_grid]
set north_top [snap_down [expr {$south_y + 2 * $lane_height + $channel_max}] $lane_y_grid \
  [expr {$lane_y_grid / 2}]]
set north_y [expr {$north_top - $lane_height}]

# Die
set site_master [[ord::get_db] findMaster $tap_master]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([[$site_master getSite] getWidth]) / $dbu}]
set east_x [expr {[lindex $columns end] + $lane_width}]
set die_width [expr {$site_width * ceil(($east_x + $east_column) / $site_width)}]
set die_height [expr {$row_height * ceil(($north_top + $north_band) / $row_height)}]
# The rows stop a margin short of the die edge, so that the rails' via stacks keep clear of the pins.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform/openRoad/make_tracks.tcl
flow_layers

# Place the lanes
# Lanes 0 to 3 form the south row in R0 and lanes 4 to 7 the north row in MX, so both inner edges face the
# middle channel.
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master_name} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^u_lane([0-7])$} $name -> index]} {
    error "floorplan: unexpected lane instance $name"
  }
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  incr lane_count
}
if {$lane_count != 8} {
  error "floorplan: found $lane_count lanes, expected 8"
}

# Reserve the return bus tracks
# Every third M7 track over the whole block belongs to the chip's beam-data return bus, counted from the
# first track at the west edge. Each gets a routing obstruction as wide as a wire.
set reserved_metal [$tech findLayer $reserved_layer]
set reserved_width [$reserved_metal getWidth]
set tracks [[$block findTrackGrid $reserved_metal] getGridX]
set reserved 0
for {set track 0} {$track < [llength $tracks]} {incr track $reserved_every} {
  set x [lindex $tracks $track]
  odb::dbObstruction_create $block $reserved_metal [expr {$x - $reserved_width / 2}] 0 \
    [expr {$x + $reserved_width / 2}] [expr {round($die_height * $dbu)}]
  incr reserved
}

# Pins
# The pixel link enters on the west edge level with the middle channel. The beam links leave on the east
# edge, links 0 to 3 stacked up from the south-east corner and links 4 to 7 down from the north-east corner,
# so that each link runs straight along its band and meets its pins without crossing a lane. Every other port
# is on the south edge, with the core clock below the channel between lanes 1 and 2, which leads straight to
# the middle channel and the lanes' clock pins.
proc ports {block pattern} {
  set names {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]] && [$port getSigType] eq "SIGNAL"} {
      lappend names [$port getName]
    }
  }
  return [lsort -dictionary $names]
}
set middle_y [expr {$south_y + $lane_height + ($north_y - $south_y - $lane_height) / 2}]
set pixel_ports [ports $block pix_*]
set_io_pin_constraint -pin_names $pixel_ports -region \
  left:[expr {$middle_y - $pixel_pin_span / 2}]-[expr {$middle_y + $pixel_pin_span / 2}]
set link_ports {}
for {set link 0} {$link < 8} {incr link} {
  set names [ports $block beam${link}_*]
  if {$link < 4} {
    set low [expr {$link_pin_margin + $link * $link_pin_span}]
  } else {
    set low [expr {$die_height - $link_pin_margin - (8 - $link) * $link_pin_span}]
  }
  set_io_pin_constraint -pin_names $names -region right:$low-[expr {$low + $link_pin_span}]
  lappend link_ports {*}$names
}
set south_ports {}
foreach name [ports $block *] {
  if {$name ni $pixel_ports && $name ni $link_ports && $name ni {clk rst_n}} {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $south_ports -region bottom:*
set trunk_x [expr {([lindex $columns 1] + $lane_width + [lindex $columns 2]) / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $trunk_x 0] -force_to_die_boundary

# The core reset gates pix_ready on the west edge and every beam valid on the east edge within their port
# budgets, so its pin stands where the ways to the pixel link and to the farthest beam link are equal.
set reset_x [expr {($die_width + $die_height - $middle_y) / 2}]
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list $reset_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
  -min_distance_in_tracks

# Regions of the top's logic
# Each group of modules must stay inside its region. Synthesis keeps the modules' names on their registers
# only, so each group also takes the logic in front of its registers' data inputs, up to the next registers
# or ports. Logic in front of two groups, and the tool's own buffers, may go anywhere.
# The configuration snapshot stands in the south band beside the APB registers, so that its wires to the lanes'
# side pins climb the vertical channels, rather than crowd the mouth of the middle channel.
# Two kinds of splitter register are left free. The issue register (beat, tags and valid) drives the inputs
# of all eight lanes, and from the west column its wires to lanes 3 and 7 miss the top's 60% share of the
# period, so it settles where the broadcast starts into the middle channel. The first register of the links'
# drain flag gathers the empty flags of all sixteen link slices around the ring, so it stands in a small region
# at the centre of the middle channel, where the farthest slice is nearest.
# The core reset synchronizer and its test bypass stand in a small region at the reset pin, cut out of the
# south band, so that the reset reaches the link outputs on both edges within their budgets.
set reset_left [expr {$reset_x - $reset_box_width / 2}]
set reset_right [expr {$reset_x + $reset_box_width / 2}]
set regions [dict create \
  west_column [list [list 0 0 [lindex $columns 0] $die_height]] \
  south_band [list [list [lindex $columns 0] 0 $reset_left $south_y] [list $reset_right 0 $east_x $south_y] \
    [list $reset_left $reset_box_height $reset_right $south_y]] \
  core_reset [list [list $reset_left 0 $reset_right $reset_box_height]] \
  drain_flag [list [list [expr {$die_width / 2 - $drain_box_width / 2}] [expr {$middle_y - $drain_box_height / 2}] \
    [expr {$die_width / 2 + $drain_box_width / 2}] [expr {$middle_y + $drain_box_height / 2}]]] \
  north_band [list [list [lindex $columns 0] $north_top $east_x $die_height]] \
  east_lower [list [list $east_x 0 $die_width $middle_y]] \
  east_upper [list [list $east_x $middle_y $die_width $die_height]]]
set free_registers {u_splitter.lane_data* u_splitter.lane_valid* u_splitter.own_tag_q* u_splitter.common_tag_q*}
set members [dict create \
  drain_flag {u_splitter.links_empty_near*} \
  west_column {u_splitter.*} \
  south_band {u_xport0.* u_xport1.* u_xport2.* u_xport3.* u_apb.* u_tap.* u_mbist.* u_snapshot.*} \
  core_reset {u_rst_core.*} \
  north_band {u_xport4.* u_xport5.* u_xport6.* u_xport7.*} \
  east_lower {u_beam0.* u_beam1.* u_beam2.* u_beam3.*} \
  east_upper {u_beam4.* u_beam5.* u_beam6.* u_beam7.*}]

# Find the registers of each group by name
set seeds [dict create]
set owner [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set free [$master isBlock]
  foreach pattern $free_registers {
    if {[string match $pattern [$inst getName]]} {
      set free 1
    }
  }
  if {$free} {
    continue
  }
  dict for {region patterns} $members {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict lappend seeds $region $inst
        dict set owner [$inst getName] $region
        break
      }
    }
  }
}

# Take the reset's own gates into its region: those on the reset pin, those behind the synchronizer, and the
# gates that the first ones feed, which include the test bypass
proc take_reset_loads {net} {
  global owner seeds
  set taken {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$term isInputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $owner [$inst getName]]} {
      continue
    }
    dict lappend seeds core_reset $inst
    dict set owner [$inst getName] core_reset
    lappend taken $inst
  }
  return $taken
}
set first [take_reset_loads [[$block findBTerm rst_n] getNet]]
foreach inst [dict get $seeds core_reset] {
  if {[[$inst getMaster] isSequential]} {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend first {*}[take_reset_loads [$term getNet]]
      }
    }
  }
}
foreach inst $first {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] <= 4} {
      take_reset_loads [$term getNet]
    }
  }
}

# Claim the logic cone in front of a cell for a region
proc claim_cone {inst region} {
  global claims owner
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term isClocked]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    set name [$cell getName]
    if {[$master isBlock] || [$master isSequential] || [dict exists $owner $name]} {
      continue
    }
    if {[dict exists $claims $name] && $region in [dict get $claims $name]} {
      continue
    }
    dict lappend claims $name $region
    claim_cone $cell $region
  }
}
# The drain flag claims no cone. Its gates share inverters with the slices' own logic, which stays with the
# slices.
set claims [dict create]
dict for {region cells} $seeds {
  if {$region eq "drain_flag"} {
    continue
  }
  foreach inst $cells {
    claim_cone $inst $region
  }
}

# Claim the gates in front of the link outputs for the region of their pins
# The ready and valid outputs are gated by the synchronized core reset. Left free, those gates settle beside
# the reset synchronizer, and the paths from the link registers to their pins cross the block twice.
set output_regions [dict create \
  west_column {pix_ready} \
  east_lower {beam0_* beam1_* beam2_* beam3_*} \
  east_upper {beam4_* beam5_* beam6_* beam7_*}]
dict for {region patterns} $output_regions {
  foreach pattern $patterns {
    foreach name [ports $block $pattern] {
      set net [[$block findBTerm $name] getNet]
      if {[[$block findBTerm $name] getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set cell [[$net getFirstOutput] getInst]
      set master [$cell getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $owner [$cell getName]]} {
        continue
      }
      if {![dict exists $claims [$cell getName]] || $region ni [dict get $claims [$cell getName]]} {
        dict lappend claims [$cell getName] $region
      }
      claim_cone $cell $region
    }
  }
}

# Claim the gates in front of the lanes' inputs for the region that holds the pin
# Each lane's out_hold comes from its transport slice in the band beside the lane's outer edge. Left free, the
# gates that it shares with the drain flag settle between the slices and the middle of the die.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set cell [[$net getFirstOutput] getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $owner [$cell getName]]} {
      continue
    }
    dict for {region boxes} $regions {
      foreach region_box $boxes {
        lassign $region_box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          if {![dict exists $claims [$cell getName]] || $region ni [dict get $claims [$cell getName]]} {
            dict lappend claims [$cell getName] $region
          }
          claim_cone $cell $region
        }
      }
    }
  }
}

set region_report {}
dict for {region boxes} $regions {
  if {![dict exists $seeds $region]} {
    error "floorplan: no registers for region $region"
  }
  set cells [dict get $seeds $region]
  set registers [llength $cells]
  dict for {name regions_claimed} $claims {
    if {$regions_claimed eq [list $region]} {
      lappend cells [$block findInst $name]
    }
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set fence [odb::dbRegion_create $block $region]
  $fence setRegionType INCLUSIVE
  set region_area 0.0
  foreach box $boxes {
    odb::dbBox_create $fence {*}[lmap value $box {expr {round($value * $dbu)}}]
    lassign $box x1 y1 x2 y2
    set region_area [expr {$region_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $fence $region]
  foreach inst $cells {
    $group addInst $inst
  }
  set fill [expr {100.0 * $area / $region_area}]
  lappend region_report $region [format "%d cells (%d by name), %.0f um2, %.1f%% of the region" \
    [llength $cells] $registers $area $fill]
}

# Keep global placement out of the mouth of the middle channel
# The broadcast bus turns from the west column into the channel there, beside the splitter's issue registers,
# and a full mouth left the router with shorts between the cells' pins and its lower edge over capacity. The
# blockage is soft, since the rows there hold taps and the lanes' end caps.
create_blockage -region [list [expr {[lindex $columns 0] - $mouth_depth / 2}] [expr {$south_y + $lane_height}] \
  [expr {[lindex $columns 0] + $mouth_depth}] $north_y] -soft

# Cut rows around the lanes and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the outline
set report [open $reports/floorplan.txt w]
set figures [list \
  "lane um" [format "%.3f x %.3f" $lane_width $lane_height] \
  "die um" [format "%.3f x %.3f" $die_width $die_height] \
  "west column um" [format %.3f [lindex $columns 0]] \
  "east column um" [format %.3f [expr {$die_width - $east_x}]] \
  "south band um" [format %.3f $south_y] \
  "north band um" [format %.3f [expr {$die_height - $north_top}]] \
  "middle channel um" [format %.3f [expr {$north_y - $south_y - $lane_height}]]]
for {set column 1} {$column < 4} {incr column} {
  set gap [expr {[lindex $columns $column] - [lindex $columns [expr {$column - 1}]] - $lane_width}]
  lappend figures "channel $column um" [format %.3f $gap]
}
lappend figures "reserved $reserved_layer tracks" "$reserved of [llength $tracks]"
foreach {label value} [concat $figures $region_report] {
  puts "floorplan: $label $value"
  puts $report "$label: $value"
}
close $report

source flow/common/save.tcl
