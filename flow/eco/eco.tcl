# Release 1.1 ECO on the routed 1.0 top

source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use [flow_setting FLOW_DONT_USE]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
source flow/top/figures.tcl
set edits_file [flow_setting ECO_EDITS]

source flow/eco/slacks.tcl

# Time the start on extracted wires
time_extracted $reports/eco_start.spef
path_slacks before
stage_figures eco_before

# Note every start cell's master and place, to find what the edits and repairs change
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Note each net's pins, to find the nets whose wires must be routed again
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set places {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend places "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set pins_before [net_pins]

# Take out the fillers and lock every start cell
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place of a net: its driver, or else its first pin
proc net_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach term [$net getITerms] {
    return [centre [$term getInst]]
  }
  error "eco: net [$net getName] has no pin"
}

# Find a pin of an instance by its name in the netlist, bus bits included
proc find_pin {inst pin} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] eq $pin} {
      return $term
    }
  }
  error "eco: [$inst getName] has no pin $pin"
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the database has no instance $name"
  }
  return $inst
}

# Slew of every scan enable copy at the start, the worst at any of its loads, in ps
# A new flop joins a copy with room under the limit: the command's extraction read 0.2511 ns against 0.25 on a
# copy that a held repair buffer of the 1.0 top drives with 18 loads, once a new flop had joined it, and the
# finish stage's repair leaves a held driver as it is. Both of the flow's modes hold scan_en by case analysis,
# under which every buffer of the enable tree has no slew at its output and its loads see only their wire's
# (117 ps on that pin), so the slews are read with scan_en free and the case analysis is put back after.
free_scan_enable 1
set enable_slews [enable_slews]
puts [format "eco: %d scan enable copies at the start, worst slew %.1f ps" [dict size $enable_slews] \
  [tcl::mathfunc::max {*}[dict values $enable_slews]]]
free_scan_enable 0

# Read the edits
set edits [open $edits_file]
set new_cells {}
set new_flops {}
set changed {}
set connections {}
set beside [dict create]
while {[gets $edits line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    gate {
      lappend new_cells [lindex $fields 1] [lindex $fields 2]
    }
    flop {
      lappend new_flops [lindex $fields 1] [lindex $fields 2]
    }
    pin {
      lappend connections [lrange $fields 1 3]
    }
    changed {
      lappend changed [lindex $fields 1]
    }
    beside {
      dict lappend beside [lindex $fields 1] [lindex $fields 2]
    }
    default {
      error "eco: unknown edit '$line'"
    }
  }
}
close $edits
puts "eco: [expr {[llength $new_cells] / 2}] gates, [expr {[llength $new_flops] / 2}] flops and [llength $changed] changed registers to bring in"

# Create the cells, each flop as its scan twin
set created {}
foreach {name master} $new_cells {
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $block $cell $name
  lappend created $name
}
foreach {name master} $new_flops {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    error "eco: $name is a $master, which has no scan twin"
  }
  odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name
  lappend created $name
}

# Sort the connections: new nets, nets the database has, ties and clocks
set new_nets [dict create]
set anchors [dict create]
set neighbours [dict create]
foreach name $created {
  dict set anchors $name {}
  dict set neighbours $name {}
}
foreach connection $connections {
  lassign $connection name pin reference
  lassign [split $reference :] kind what
  if {$kind eq "new"} {
    dict lappend new_nets $what [list $name $pin]
  }
}

# Find the database net of a reference outside the cones
proc existing_net {reference} {
  global block
  set kind [lindex [split $reference :] 0]
  set what [join [lrange [split $reference :] 1 end] :]
  switch $kind {
    flop {
      set slash [string last / $what]
      set term [find_pin [find_cell [string range $what 0 [expr {$slash - 1}]]] [string range $what [expr {$slash + 1}] end]]
      if {[$term getNet] eq "NULL"} {
        error "eco: $what drives no net"
      }
      return [$term getNet]
    }
    macro {
      set slash [string last / $what]
      set term [find_pin [find_cell [string range $what 0 [expr {$slash - 1}]]] [string range $what [expr {$slash + 1}] end]]
      return [$term getNet]
    }
    port {
      set port [$block findBTerm $what]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "eco: no port $what"
      }
      return [$port getNet]
    }
    dnet {
      # The net on a changed register's D pin at the start, which its patch reads
      set term [find_pin [find_cell $what] D]
      if {[$term getNet] eq "NULL"} {
        error "eco: $what has no D net at the start"
      }
      return [$term getNet]
    }
    net {
      # Nets of the synthesized netlist of one function, each taken ahead of any port buffer that it ends in
      set nets {}
      foreach name [split $what ,] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco: the database has no net $name"
        }
        while {[llength [$net getBTerms]] && [$net getFirstOutput] ne "NULL"} {
          set buffer [[$net getFirstOutput] getInst]
          if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
            break
          }
          set net [[$buffer findITerm A] getNet]
        }
        lappend nets $net
      }
      return $nets
    }
  }
  error "eco: unknown reference $reference"
}

# Place of a signal's logic: the mean place of the cells, other than buffers, that its copies drive
# A port's net starts at its pin, which can lie a hundred microns from the logic that reads it.
proc logic_place {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach copy [buffered_copies $net] {
    foreach term [$copy getITerms] {
      if {![$term isInputSignal] || [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
        continue
      }
      lassign [centre [$term getInst]] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {$count == 0} {
    return [net_place $net]
  }
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Gather each cell's anchors in the start layout and its neighbours among the new cells
# A start cell whose pins the edits reconnect has a place already.
set created_names [dict create]
foreach name $created {
  dict set created_names $name 1
}
set existing [dict create]
foreach connection $connections {
  lassign $connection name pin reference
  set kind [lindex [split $reference :] 0]
  if {![dict exists $created_names $name]} {
    if {$kind in {flop macro port net dnet}} {
      dict set existing $reference [existing_net $reference]
    }
    continue
  }
  if {$kind in {flop macro port net dnet}} {
    dict set existing $reference [existing_net $reference]
    set net [lindex [dict get $existing $reference] 0]
    if {$kind eq "port"} {
      dict lappend anchors $name [logic_place $net]
    } else {
      dict lappend anchors $name [net_place $net]
    }
  } elseif {$kind eq "new"} {
    foreach other [dict get $new_nets [lindex [split $reference :] 1]] {
      if {[lindex $other 0] ne $name && [dict exists $anchors [lindex $other 0]]} {
        dict lappend neighbours $name [lindex $other 0]
      }
    }
  }
}

# A new cone that ends at a start cell (a changed register, or a gate in front of one) is drawn to that cell
foreach connection $connections {
  lassign $connection cell pin reference
  if {[dict exists $created_names $cell] || ![string match new:* $reference]} {
    continue
  }
  set start_cell [find_cell $cell]
  foreach other [dict get $new_nets [lindex [split $reference :] 1]] {
    if {[dict exists $anchors [lindex $other 0]]} {
      dict lappend anchors [lindex $other 0] [centre $start_cell]
    }
  }
}

# Read each beam ready input through a buffer of its own at its pin
# The start's input buffers run from the pin to the logic, and any new load on them slows that path: a beam
# ready input's copies are weak delay cells on the top's worst setup paths, where one gate's pin and a short wire
# took 4 ps. A buffer on the port's own net loads only the outside driver. The APB inputs have microseconds
# of slack and are read where their logic is.
set explicit [dict create]
set taps [dict create]
foreach connection $connections {
  lassign $connection name pin reference
  if {![string match port:beam*_ready $reference] || [dict exists $taps $reference]} {
    continue
  }
  set port [$block findBTerm [string range $reference 5 end]]
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_tap_[dict size $taps]]
  set tap_net [odb::dbNet_create $block eco_tap_[dict size $taps]_net]
  [$tap findITerm A] connect [$port getNet]
  [$tap findITerm Y] connect $tap_net
  $tap setDoNotTouch 1
  lappend created [$tap getName]
  dict set anchors [$tap getName] {}
  dict set neighbours [$tap getName] {}
  dict set explicit [$tap getName] [net_place [$port getNet]]
  dict set taps $reference $tap_net
}
puts "eco: [dict size $taps] beam ready inputs read through buffers of their own"

# Put each refusal register beside its link register
# The placer has no regions left, so each link's flop would otherwise follow its loads toward the snapshot.
foreach name $created {
  if {[regexp {^link_refused\\\[([0-9]+)\\\]} $name -> link]} {
    set register [find_cell "u_beam$link.main_valid\$_SDFFE_PP0P_"]
    dict set explicit $name [centre $register]
  }
}

# Put the snapshot's new registers beside its state register
# Springs would leave them halfway to the link column, with the snapshot's request logic 330 um from the
# registers whose capture it enables. Only the refusals, registered at their links, cross the core.
set snapshot_state [find_cell "u_snapshot.state\\\[0\\\]\$_SDFFE_PP0P_"]
foreach name $created {
  if {[regexp {^u_snapshot\.(links_window|status_links|frame_ended|status_go)} $name]} {
    dict set explicit $name [centre $snapshot_state]
  }
}

# Put a cone that serves one placed register alone beside that register
# Springs would draw its gates toward the far roots of the nets that they read, such as the core reset's, and
# each refusal's gates then lay 200 um from their link, on a beam ready path.
set owner [dict create]
foreach name [dict keys $explicit] {
  dict set owner $name $name
}
set loads_of [dict create]
dict for {net pins} $new_nets {
  foreach connection $pins {
    lassign $connection cell pin
    set direction [[[[find_cell $cell] getMaster] findMTerm $pin] getIoType]
    if {$direction ne "OUTPUT"} {
      dict lappend loads_of $net $cell
    }
  }
}
set grew 1
while {$grew} {
  set grew 0
  foreach name $created {
    if {[dict exists $owner $name]} {
      continue
    }
    set owners {}
    set private 1
    dict for {net pins} $new_nets {
      if {[lsearch -exact -index 0 $pins $name] < 0 || ![dict exists $loads_of $net]} {
        continue
      }
      set driven 0
      foreach connection $pins {
        lassign $connection cell pin
        if {$cell eq $name && [[[[find_cell $cell] getMaster] findMTerm $pin] getIoType] eq "OUTPUT"} {
          set driven 1
        }
      }
      if {!$driven} {
        continue
      }
      foreach load [dict get $loads_of $net] {
        if {![dict exists $owner $load]} {
          set private 0
          break
        }
        lappend owners [dict get $owner $load]
      }
    }
    if {$private && [llength [lsort -unique $owners]] == 1} {
      dict set owner $name [lindex $owners 0]
      set grew 1
    }
  }
}
set private_gates 0
dict for {name register} $owner {
  if {![dict exists $explicit $name]} {
    dict set explicit $name [dict get $explicit $register]
    incr private_gates
  }
}
puts "eco: $private_gates gates placed beside the one placed register that they serve"

# Put each gate of a changed register's patch beside the registers that it serves
# The patch (old D XOR delta) reads the old D net at the register and leaves that serve only the delta logic, so
# its gates belong at the register, not between their anchors.
dict for {name registers} $beside {
  set x 0.0
  set y 0.0
  foreach register $registers {
    lassign [centre [find_cell $register]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  find_cell $name
  dict set explicit $name [list [expr {int($x / [llength $registers])}] [expr {int($y / [llength $registers])}]]
}
puts "eco: [dict size $beside] gates of the changed registers' patches placed beside their registers"

# Spread the new cells between their anchors, as springs would
set place [dict create]
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach name $created {
  dict set place $name $middle
}
dict for {name spot} $explicit {
  dict set place $name $spot
}
proc spread {} {
  global created explicit anchors neighbours place
  for {set round 0} {$round < 50} {incr round} {
    foreach name $created {
      if {[dict exists $explicit $name]} {
        continue
      }
      set points [dict get $anchors $name]
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $place $other]
      }
      if {[llength $points] == 0} {
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set place $name [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
    }
  }
}
# Move a spot that lies over a hardened block to the nearest place beside it
# Springs pay no heed to the lanes, and a cell whose spot lies over one is legalized into the nearest channel,
# away from the clock leaf that was chosen for its spot.
set block_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend block_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc beside_blocks {spot} {
  global block_boxes dbu
  lassign $spot x y
  set margin [expr {$dbu / 2}]
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set choices [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] far x y
    }
  }
  return [list $x $y]
}
proc spread_beside {} {
  global created explicit place
  spread
  foreach name $created {
    if {![dict exists $explicit $name]} {
      dict set place $name [beside_blocks [dict get $place $name]]
    }
  }
}
spread_beside

# Distance from a place to a copy of a signal, by the copy's nearest pin
proc copy_distance {copy spot} {
  set places [list [net_place $copy]]
  foreach term [$copy getITerms] {
    lappend places [centre [$term getInst]]
  }
  set best ""
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - [lindex $spot 0]) + abs($y - [lindex $spot 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Nearest copy of a buffered signal to a place, by the nearest pin on each copy
proc nearest_copy {net spot {pairs 1}} {
  set best ""
  set best_distance 0
  foreach copy [buffered_copies $net $pairs] {
    set distance [copy_distance $copy $spot]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# Clock leaves: the clock net of every flop, by the port at its root
proc clock_root {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return ""
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set leaves [dict create]
set leaf_seen [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || [lsearch -exact $created [$inst getName]] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaf_seen [$net getName]] || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  dict set leaf_seen [$net getName] 1
  set clock [clock_root [$inst findITerm CLK]]
  set buffer [[$net getFirstOutput] getInst]
  if {$clock ne "" && [$buffer findITerm A] ne "NULL"} {
    set sinks 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr sinks
      }
    }
    dict lappend leaves $clock [list $net [centre $buffer] $sinks $buffer]
  }
}
set clock_sinks {}
set clock_leaf_count 0

# Hang the new clock pins on leaves of their clock, no leaf above the tree's cluster size
# A pin takes the nearest leaf that has room and whose buffer lies within reach. The pins left over are grouped
# by place, and each group gets a leaf buffer of its own among its pins, of the nearest leaf's master and fed
# from that leaf's parent, so that it sits at the same depth of the tree as its neighbours.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc hang_clock_pins {} {
  global leaves clock_sinks clock_cluster_size block dbu place explicit created
  set reach [expr {40 * $dbu}]
  set group_reach [expr {30 * $dbu}]
  set group_size $clock_cluster_size
  set report {}
  foreach clock [lsort -unique [lmap sink $clock_sinks {lindex $sink 1}]] {
    set all [dict get $leaves $clock]
    set left {}
    foreach sink $clock_sinks {
      lassign $sink term sink_clock spot
      if {$sink_clock ne $clock} {
        continue
      }
      set best -1
      set best_distance 0
      for {set index 0} {$index < [llength $all]} {incr index} {
        lassign [lindex $all $index] net at sinks
        set far [distance $at $spot]
        if {$sinks < $clock_cluster_size && $far <= $reach && ($best < 0 || $far < $best_distance)} {
          set best $index
          set best_distance $far
        }
      }
      if {$best < 0} {
        lappend left $sink
        continue
      }
      lassign [lindex $all $best] net at sinks buffer
      $term connect $net
      lset all $best [list $net $at [expr {$sinks + 1}] $buffer]
      lappend report "[[$term getInst] getName] [$net getName] [expr {$sinks + 1}]"
    }
    while {[llength $left]} {
      set seed [lindex [lindex $left 0] 2]
      set near {}
      foreach sink $left {
        lappend near [list [distance [lindex $sink 2] $seed] $sink]
      }
      set group {}
      set rest {}
      foreach item [lsort -integer -index 0 $near] {
        lassign $item far sink
        if {$far <= $group_reach && [llength $group] < $group_size} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set left $rest
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 2 0]}]
        set y [expr {$y + [lindex $sink 2 1]}]
      }
      set spot [list [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]]
      set model ""
      set model_distance 0
      foreach leaf $all {
        lassign $leaf net at sinks buffer
        if {[string match eco_clkbuf_* [$buffer getName]]} {
          continue
        }
        if {$model eq "" || [distance $at $spot] < $model_distance} {
          set model $buffer
          set model_distance [distance $at $spot]
        }
      }
      set parent [[$model findITerm A] getNet]
      set name eco_clkbuf_$::clock_leaf_count
      set buffer [odb::dbInst_create $block [$model getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      dict set place $name $spot
      dict set explicit $name $spot
      lappend created $name
      incr ::clock_leaf_count
      foreach sink $group {
        [lindex $sink 0] connect $net
        lappend report "[[[lindex $sink 0] getInst] getName] [$net getName] [llength $group]"
      }
      lappend all [list $net $spot [llength $group] $buffer]
      puts [format "eco: leaf %s (%s) on %s for %d pins at %.1f %.1f um" $name [[$model getMaster] getName] \
        [$parent getName] [llength $group] [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
    }
    dict set leaves $clock $all
  }
  puts "eco: [llength $clock_sinks] new clock pins on the tree, $::clock_leaf_count new leaves so far"
  return $report
}

# Put a new flop that its springs leave far from every leaf of its clock among its unit's registers of that clock
# The APB's new flops settled halfway to the link column, 400 um from the nearest pclk leaf, whose tree lies
# only in the APB's corner: the first layout hung 24 of them from one leaf and took its slew to 1.1 ns. Flops of
# the core clock, whose leaves lie in every channel, stay where their springs put them, even over a lane, which
# is 108 um high: placed among the snapshot's registers, the refusal record's paths from the link column missed
# setup by up to 450 ps in a trial. The other new cells then settle again between their anchors.
# A flop of a unit and clock whose far flops were gathered so follows them once the others have settled, if it
# is then beyond the reach within which a pin takes a leaf. With the changed registers patched in place, the
# eight links_record flops settled at x 152 um, 80 um from the nearest pclk leaf, and got a pclk leaf buffer of
# their own in the snapshot's channel; the core clock net beside them (clknet_11_2__f_clk, routed again for the
# spare group's leaf) took 36 ps more to clkbuf_leaf_29_clk, and a start scan path missed hold by 0.5 ps.
set flop_clocks [dict create]
foreach connection $connections {
  lassign $connection name pin reference
  if {[string match clock:* $reference]} {
    dict set flop_clocks $name [string range $reference 6 end]
  }
}
set leaf_reach_far [expr {150 * $dbu}]
set leaf_reach [expr {40 * $dbu}]
set unit_spots [dict create]
set moved_flops 0
proc near_leaf {clock spot reach} {
  global leaves
  foreach leaf [dict get $leaves $clock] {
    if {[distance [lindex $leaf 1] $spot] <= $reach} {
      return 1
    }
  }
  return 0
}
foreach {name master} $new_flops {
  if {[dict exists $explicit $name] || ![regexp {^([^.]+)\.} $name -> unit]} {
    continue
  }
  set clock [dict get $flop_clocks $name]
  if {[near_leaf $clock [dict get $place $name] $leaf_reach_far]} {
    continue
  }
  if {![dict exists $unit_spots $unit/$clock]} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $unit.* [$inst getName]] || ![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]] || \
          [lsearch -exact $created [$inst getName]] >= 0} {
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf eq "NULL" || [clock_root [$inst findITerm CLK]] ne $clock} {
        continue
      }
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
    if {$count == 0} {
      error "eco: $unit has no register on $clock to place $name beside"
    }
    dict set unit_spots $unit/$clock [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
  }
  dict set explicit $name [dict get $unit_spots $unit/$clock]
  dict set place $name [dict get $unit_spots $unit/$clock]
  incr moved_flops
  puts "eco: $name is [expr {$leaf_reach_far / $dbu}] um or more from every leaf of $clock"
}
dict for {key spot} $unit_spots {
  puts [format "eco: new flops of %s far from its leaves placed at %.1f %.1f um" $key \
    [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}]]
}
if {$moved_flops} {
  spread_beside
  set followers 0
  foreach {name master} $new_flops {
    if {[dict exists $explicit $name] || ![regexp {^([^.]+)\.} $name -> unit]} {
      continue
    }
    set clock [dict get $flop_clocks $name]
    if {![dict exists $unit_spots $unit/$clock] || [near_leaf $clock [dict get $place $name] $leaf_reach]} {
      continue
    }
    dict set explicit $name [dict get $unit_spots $unit/$clock]
    dict set place $name [dict get $unit_spots $unit/$clock]
    incr followers
    puts "eco: $name is [expr {$leaf_reach / $dbu}] um or more from every leaf of $clock and follows its unit's far flops"
  }
  if {$followers} {
    spread_beside
  }
}

# Note each changed register's old D net before its new cone takes the pin
# A register patched in place (old D XOR delta) keeps its old cone, which the patch reads.
set old_inputs {}
set patched {}
foreach name $changed {
  set net [[[find_cell $name] findITerm D] getNet]
  if {$net eq "NULL"} {
    error "eco: $name has no D net at the start"
  }
  if {[dict exists $existing dnet:$name]} {
    lappend patched [$net getName]
  } else {
    lappend old_inputs [$net getName]
  }
}

# Connect the new cells
set tie_count 0
dict for {name nets} $new_nets {
  odb::dbNet_create $block $name
}
foreach connection $connections {
  lassign $connection name pin reference
  set kind [lindex [split $reference :] 0]
  set what [join [lrange [split $reference :] 1 end] :]
  set inst [find_cell $name]
  if {[dict exists $place $name]} {
    set spot [dict get $place $name]
  } else {
    set spot [centre $inst]
  }
  if {$kind eq "new"} {
    set net [$block findNet $what]
  } elseif {$kind eq "clock"} {
    lappend clock_sinks [list [find_pin $inst $pin] $what $spot]
    continue
  } elseif {$kind eq "tie"} {
    set tie [odb::dbInst_create $block [$db findMaster [expr {$what ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] eco_tie_$tie_count]
    set net [odb::dbNet_create $block eco_tie_${tie_count}_net]
    [$tie findITerm [expr {$what ? "H" : "L"}]] connect $net
    dict set place eco_tie_$tie_count $spot
    lappend created eco_tie_$tie_count
    incr tie_count
  } elseif {[dict exists $taps $reference]} {
    set net [dict get $taps $reference]
  } elseif {$kind eq "dnet"} {
    set net [dict get $existing $reference]
  } else {
    set net ""
    foreach candidate [dict get $existing $reference] {
      set copy [nearest_copy $candidate $spot]
      if {$net eq "" || [copy_distance $copy $spot] < [copy_distance $net $spot]} {
        set net $copy
      }
    }
  }
  set term [find_pin $inst $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  $inst setDoNotTouch $held
}

# Join the new flops to the scan enable, each on the nearest copy with room under the slew limit
# A copy qualifies while its start slew is at most 200 ps (four fifths of the limit) and it has taken at most
# four new flops; a flop with no such copy within 100 um of its nearest copy stops the stage.
set enable_net [[$block findBTerm scan_en] getNet]
set enable_joins [dict create]
foreach {name master} $new_flops {
  set spot [dict get $place $name]
  set nearest [nearest_copy $enable_net $spot 0]
  set nearest_distance [copy_distance $nearest $spot]
  set best ""
  foreach copy [buffered_copies $enable_net] {
    set copy_name [$copy getName]
    if {![dict exists $enable_slews $copy_name] || [dict get $enable_slews $copy_name] > 200.0} {
      continue
    }
    if {[dict exists $enable_joins $copy_name] && [dict get $enable_joins $copy_name] >= 4} {
      continue
    }
    set distance [copy_distance $copy $spot]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $nearest_distance + 100 * $dbu} {
    error "eco: no scan enable copy with slew room within 100 um of the nearest to $name"
  }
  dict incr enable_joins [$best getName]
  [[find_cell $name] findITerm SE] connect $best
  if {$best ne $nearest} {
    puts [format "eco: %s joins scan enable copy %s (%.1f ps at the start, %.1f um) in place of %s (%.1f ps)" \
      $name [$best getName] [dict get $enable_slews [$best getName]] [expr {double($best_distance) / $dbu}] \
      [$nearest getName] [dict get $enable_slews [$nearest getName]]]
  }
}

# Sweep the cells that only fed the replaced cones
# A changed register whose D came from a copy of its new cone leaves its old gates without a load, so every gate
# that no longer drives a load goes, and then the gates that fed only those. A register patched in place (old D
# XOR delta) keeps its old cone, whose net the patch reads: nothing of it may go, and the stage stops if that net
# has lost its load.
proc sweep {net} {
  global block swept
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return
    }
  }
  set inst [$driver getInst]
  if {[regexp {^(SDFH|DFF|ICG|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs [$term getNet]
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}
set swept {}
foreach net_name $old_inputs {
  set old [$block findNet $net_name]
  if {$old ne "NULL"} {
    sweep $old
  }
}
foreach net_name $patched {
  set old [$block findNet $net_name]
  if {$old eq "NULL" || [llength [lsearch -all -inline [lmap term [$old getITerms] {$term isInputSignal}] 1]] == 0} {
    error "eco: the old D net $net_name of a register patched in place has no load left"
  }
}
puts "eco: [llength $patched] changed registers patched in place, [llength $swept] cells of replaced cones swept"
set swept_file [open $reports/swept.txt w]
puts $swept_file [join [lsort $swept] \n]
close $swept_file

# Hang the new flops on the clock tree before they join the chains, which look for a predecessor on their leaf
set leaf_report [hang_clock_pins]

# Join the new flops to the scan chains of their clock
# Each goes in after the nearest start flop of its clock whose successor on the chain has that clock too, so
# that no lockup latch is needed. A synchronizer's two stages go in together, since a chain may leave a first
# stage only for its second.
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SI"} {
      return $term
    }
  }
  return ""
}
set links [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $created $name] >= 0 \
      || [string match *stage1* $name]} {
    continue
  }
  set next [chain_successor $inst]
  if {$next eq "" || ![string match SDFH* [[[$next getInst] getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ne "" && $clock eq [clock_root [[$next getInst] findITerm CLK]]} {
    dict lappend links $clock [list $inst [centre $inst]]
  }
}
set units {}
foreach {name master} $new_flops {
  if {[string match *stage2* $name]} {
    continue
  }
  set unit [list $name]
  if {[string match *stage1* $name]} {
    set second [string map {stage1 stage2} $name]
    if {[lsearch -exact $new_flops $second] < 0} {
      error "eco: $name has no second stage among the new flops"
    }
    lappend unit $second
  }
  lappend units $unit
}
set chain_report [open $reports/scan_insertions.txt w]
foreach unit $units {
  set first [find_cell [lindex $unit 0]]
  set clock [clock_root [$first findITerm CLK]]
  set spot [dict get $place [lindex $unit 0]]
  set leaf_net [[$first findITerm CLK] getNet]
  set best ""
  set best_distance 0
  foreach link [dict get $links $clock] {
    lassign $link inst at
    set distance [expr {abs([lindex $at 0] - [lindex $spot 0]) + abs([lindex $at 1] - [lindex $spot 1])}]
    # A predecessor on another leaf counts as 200 um further away
    if {[[$inst findITerm CLK] getNet] ne $leaf_net} {
      set distance [expr {$distance + 200 * $dbu}]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chain link on $clock for [lindex $unit 0]"
  }
  set next [chain_successor $best]
  set from [[$best findITerm QN] getNet]
  $next disconnect
  foreach name $unit {
    set flop [find_cell $name]
    [$flop findITerm SI] connect $from
    set from [[$flop findITerm QN] getNet]
  }
  $next connect $from
  puts $chain_report "[$best getName] -> [join $unit { -> }] -> [[$next getInst] getName] ($clock)"
}
close $chain_report
puts "eco: [llength $units] scan units joined to the chains of their clocks"

# Add spare cells where the top's logic lies
# Each group holds flops on the core clock and a few gates of each common kind, every input tied low, so that
# a later change of this one's size can be made in the metal layers alone. Five spares share a tie cell:
# twenty were more pins than the repair lets one tie drive. A group goes to its units' mean place, or to their
# cell nearest it where no cell lies within a leaf's reach of it: the snapshot and the MBIST controller lie
# 400 um apart, and at their mean place the group's flops needed a leaf of their own fed over 167 um, which
# made them the latest registers of the core clock by 103 ps.
set spare_masters {
  DFFHQNx1_ASAP7_75t_L 6 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 INVx1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1
}
set spare_areas {
  links_north {u_beam4.* u_beam5.* u_beam6.* u_beam7.*}
  links_south {u_beam0.* u_beam1.* u_beam2.* u_beam3.*}
  splitter {u_splitter.*}
  apb {u_apb.*}
  tap {u_tap.*}
  snapshot {u_snapshot.* u_mbist.*}
  channel_west {u_xport0.* u_xport1.* u_xport2.* u_xport3.*}
  channel_east {u_xport4.* u_xport5.* u_xport6.* u_xport7.*}
}
set spares {}
set spare_sinks {}
foreach {area patterns} $spare_areas {
  set x 0.0
  set y 0.0
  set count 0
  set centres {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        if {[$inst isPlaced]} {
          lappend centres [list $cx $cy]
        }
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "eco: no cell in spare area $area"
  }
  set spot [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
  set nearest [lindex $centres 0]
  foreach cell_spot $centres {
    if {[distance $cell_spot $spot] < [distance $nearest $spot]} {
      set nearest $cell_spot
    }
  }
  if {[distance $nearest $spot] > $leaf_reach} {
    puts [format "eco: spare group %s moved from its units' mean place %.1f %.1f um to their nearest cell at %.1f %.1f um" \
      $area [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] \
      [expr {[lindex $nearest 0] / double($dbu)}] [expr {[lindex $nearest 1] / double($dbu)}]]
    set spot [list [expr {int([lindex $nearest 0])}] [expr {int([lindex $nearest 1])}]]
  }
  set index 0
  foreach {master count} $spare_masters {
    for {set copy 0} {$copy < $count} {incr copy} {
      set spare [odb::dbInst_create $block [$db findMaster $master] spare_${area}_$index]
      if {$index % 5 == 0} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${area}_tie_[expr {$index / 5}]]
        set tie_net [odb::dbNet_create $block spare_${area}_tie_[expr {$index / 5}]_net]
        [$tie findITerm L] connect $tie_net
        dict set place [$tie getName] $spot
        lappend created [$tie getName]
      }
      foreach term [$spare getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[[$term getMTerm] getName] eq "CLK"} {
          lappend spare_sinks [list $term clk $spot]
        } else {
          $term connect $tie_net
        }
      }
      dict set place [$spare getName] $spot
      lappend created [$spare getName]
      lappend spares [$spare getName]
      incr index
    }
  }
}
puts "eco: [llength $spares] spare cells in [expr {[llength $spare_areas] / 2}] groups"
set clock_sinks $spare_sinks
lappend leaf_report {*}[hang_clock_pins]
set out [open $reports/clock_leaves.txt w]
puts $out [join $leaf_report \n]
close $out
foreach name $spares {
  [find_cell $name] setDoNotTouch 1
}

# Place the new cells at their spots and let the legalizer find each a free site, every start cell locked
foreach name $created {
  set inst [find_cell $name]
  lassign [dict get $place $name] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

# Repair the new cells alone
# Every start cell, and every start net whose pins the edits left as they were, is held by dont_touch, so
# repairs resize and buffer only the new logic and the branches that reach it.
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
proc net_pins_of {net} {
  set places {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend places "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [dict create [$net getName] [lsort $places]]
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [dict exists $pins_before [$net getName]] && \
      [dict get $pins_before [$net getName]] eq [lindex [dict values [net_pins_of $net]] 0]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# The beam ready ports' nets gained only a tap buffer's pin, and no repair may buffer them.
foreach port [$block getBTerms] {
  if {[string match beam*_ready [$port getName]] && [$port getNet] ne "NULL" && ![[$port getNet] isDoNotTouch]} {
    [$port getNet] setDoNotTouch 1
    lappend held_nets [$port getNet]
  }
}
puts "eco: $held_cells start cells and [llength $held_nets] start nets held for the repairs"
set eco_setup_margin 50
# Repair setup on the paths that end at new and changed registers alone
# At the placement's wire estimate the start paths from the beam ready ports read 90 ps worse than on the
# extracted wires: the first layout's setup repair, whose worst end was such a start path, inserted 313 buffers
# on new nets beside it. The start's own endpoints are cut for this repair only. On routed wires the repair
# could only resize, and left 80 ps of a 490 ps miss in a trial, so the long new wires are buffered here. The
# new paths read up to 140 ps better at the estimate than on the routed wires in a trial (the refusal's crossing
# to the live synchronizers, 700 um long), so the repair keeps a margin for them. A margin of 150 ps took 333
# buffers, a third of the cells that the ECO may add; the finish stage repairs what a smaller one leaves.
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
set new_ends [dict create]
foreach name [concat $created $changed] {
  dict set new_ends $name 1
}
set start_ends {}
foreach pin [all_registers -data_pins] {
  if {![dict exists $new_ends [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
    lappend start_ends $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend start_ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  }
}
lappend start_ends {*}[all_outputs]
set_false_path -setup -to $start_ends
puts "eco: [llength $start_ends] start endpoints left out of the setup repair"
# Size only, since a buffer on the estimate costs two nets and moves the held wires around it, and the
# finish stage buffers what the extracted wires still miss
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap vt_swap}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $reports/eco_setup.txt
unset_path_exceptions -setup -to $start_ends
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement

# Restore the start cells' own status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}

# List what changed against the start
set resized {}
set moved {}
set removed {}
dict for {name facts} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  if {[[$inst getMaster] getName] ne [lindex $facts 0]} {
    lappend resized "$name [lindex $facts 0] -> [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne [lindex $facts 1]} {
    lappend moved $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
    lappend added [$inst getName]
  }
}
foreach {label names} [list added $added removed $removed resized $resized moved $moved] {
  set out [open $reports/cells_$label.txt w]
  puts $out [join [lsort $names] \n]
  close $out
  puts "eco: [llength $names] cells $label"
}

# Take up the wires of every net whose pins changed or moved, for the route stage
# That stage holds every other wire as it is, so these are the nets that the ECO routes again.
set pins_after [net_pins]
set rerouted 0
dict for {name places} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $places} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route"
set figures [open $reports/rerouted.txt w]
puts $figures "nets rerouted: $rerouted"
close $figures

source flow/common/save.tcl
