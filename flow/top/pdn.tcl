# Top power grid

source flow/common/open.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry nothing but this mesh, so their straps are as wide as the spacing rules allow at a 5 um
# pair pitch, ten pairs to a bump pitch. The M7 straps are single wires on the two free tracks between
# reserved ones, one pair every 20 track triples, and join the cell rails through via stacks from M2. They run
# out to the die edge, past the rows, so that the vias up to the outermost M8 straps keep their M7 enclosure.
# pdngen measures the offset to the first strap's centre, and the first strap (VSS) goes on the first free
# track.
set reserved_metal [$tech findLayer $reserved_layer]
set first_free [lindex [[$block findTrackGrid $reserved_metal] getGridX] 1]
set m7_offset [expr {double($first_free - [[$block getCoreArea] xMin]) / $dbu}]
define_pdn_grid -name top -voltage_domains CORE -starts_with GROUND -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $strap_m7_pitch \
  -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# Lane grid
# Each lane's M6 straps are its supply pins. The M7 straps of the core grid cross them, and a via at each
# crossing is all that a lane needs.
define_pdn_grid -macro -cells $lane_master_name -name lanes -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $lane_cut_pitch

# Lift the reserved tracks while the grid is built
# pdngen judges each via's M7 pad on its own, as a short wire with end-of-line rules, and would refuse every
# via next to a reserved track. On the strap the pad merges into the wire, which keeps the plain spacing, as
# the check below proves. So the obstructions are taken off for pdngen and put back as they were.
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_metal} {
    lappend reserved_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
foreach box $reserved_boxes {
  odb::dbObstruction_create $block $reserved_metal {*}$box
}

# Thin the via stacks in the middle channel
# The broadcast bus runs the length of the middle channel, and a stack from the rails up to M7 under every
# strap took most of the channel's horizontal tracks at its mouth. In the channel only every fourth strap
# pair keeps its stacks, which still feeds each rail from M7 every 15.36 um.
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master_name} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set strap_pitch [expr {round($strap_m7_pitch * $dbu)}]
# The top has no supply straps on M3 to M6, so every shape there belongs to a stack and goes with it.
set stack_layers {M2 M3 M4 M5 M6}
set pad_layers {M3 M4 M5 M6}
set thinned 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
        set layers $stack_layers
      } else {
        set layer [[$box getTechLayer] getName]
        set layers $pad_layers
      }
      if {$layer ni $layers} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y <= $south_top || $y >= $north_bottom} {
        continue
      }
      if {(($x - $first_free) / $strap_pitch) % $channel_stack_every != 0} {
        odb::dbSBox_destroy $box
        incr thinned
      }
    }
  }
}
puts "pdn: $thinned stack vias and pads taken out of the middle channel"

# Add supply straps over each lane's centre line
# Sign-off draws a lane's whole current at the middle of each of its M6 supply pins, where the lane's merge,
# output slice and MBIST engine stand. The core grid's nearest straps are 1.8 um away, and the vias next to
# the centre then carried ten times the current of the others and set a drop of 2.3% at MBIST power. Every
# free M7 track within lane_centre_half of a lane's centre line therefore carries a strap, VDD and VSS in turn,
# with a via at each M6 pin and M8 strap of its own net that it crosses.
set m7_tracks [[$block findTrackGrid $reserved_metal] getGridX]
set reserved_centres [lmap box $reserved_boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set m7_width [$reserved_metal getWidth]
set m8 [$tech findLayer M8]
set strap_centres {}
set lane_vias {}
set mesh_vias {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$layers eq "M6 M7"} {
          dict set lane_vias $height $via
        } elseif {$layers eq "M7 M8"} {
          dict set mesh_vias $height $via
        }
      } elseif {[$box getTechLayer] eq $reserved_metal} {
        lappend strap_centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set centre_half [expr {round($lane_centre_half * $dbu)}]
set centre_straps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master_name} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]

  # Take the free tracks near the centre line
  set free {}
  foreach x $m7_tracks {
    if {abs($x - $centre) > $centre_half} {
      continue
    }
    set taken 0
    foreach other [concat $reserved_centres $strap_centres] {
      if {abs($other - $x) < $m7_width} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend free $x
    }
  }

  # Lay a strap on each, with its vias
  set index 0
  foreach x [lsort -integer $free] {
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    incr index
    set wire [lindex [[$block findNet $net] getSWires] 0]
    odb::dbSBox_create $wire $reserved_metal [expr {$x - $m7_width / 2}] [$box yMin] [expr {$x + $m7_width / 2}] \
      [$box yMax] STRIPE
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ne $net} {
        continue
      }
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set y [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $middle : [$box yMin] + $middle}]
          odb::dbSBox_create $wire [dict get $lane_vias [expr {[$shape yMax] - [$shape yMin]}]] $x $y STRIPE
        }
      }
    }
    foreach strap [[$block findNet $net] getSWires] {
      foreach shape [$strap getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $m8} {
          continue
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$y > [$box yMin] && $y < [$box yMax]} {
          odb::dbSBox_create $wire [dict get $mesh_vias [expr {[$shape yMax] - [$shape yMin]}]] $x $y STRIPE
        }
      }
    }
    incr centre_straps
  }
}
puts "pdn: $centre_straps supply straps over the lanes' centre lines"

# Check the reserved tracks
# No M7 supply shape, via pads included, may come within a spacing of a reserved track.
set reserved_x [lsort -integer [lmap box $reserved_boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
set reach [expr {[$reserved_metal getWidth] / 2 + [$reserved_metal getSpacing]}]

# Find whether a span comes near a reserved track
proc near_reserved {low high} {
  global reserved_x reach
  set first 0
  set last [expr {[llength $reserved_x] - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $reserved_x $middle] + $reach <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  set x [lindex $reserved_x $first]
  return [expr {$x - $reach < $high && $low < $x + $reach}]
}

set clashes 0
set checked 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set spans {}
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          if {[$shape getTechLayer] eq $reserved_metal} {
            lappend spans [list [$shape xMin] [$shape xMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $reserved_metal} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
      foreach span $spans {
        incr checked
        if {[near_reserved {*}$span]} {
          incr clashes
        }
      }
    }
  }
}
if {$clashes} {
  error "pdn: $clashes of $checked $reserved_layer supply shapes come within a spacing of a reserved track"
}
puts "pdn: $checked $reserved_layer supply shapes keep clear of the [llength $reserved_x] reserved tracks"

source flow/top/bumps.tcl

source flow/common/save.tcl
