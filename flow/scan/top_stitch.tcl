# Top scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the chain counts from the package
set package_file [open $scan_package]
set package_text [read $package_file]
close $package_file
foreach name {LANES LANE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "localparam int $name\\s*=\\s*(\[0-9\]+)\\s*;" $package_text -> value]} {
    error "scan: $scan_package has no $name"
  }
  set package($name) $value
}
set first_chain [expr {$package(LANES) * $package(LANE_SCAN_CHAINS)}]
set chains $package(TOP_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach side {scan_in scan_out} {
    if {[$block findBTerm "$side\[[expr {$first_chain + $chain}]\]"] eq "NULL"} {
      error "scan: the design has no port $side\[[expr {$first_chain + $chain}]\]"
    }
  }
}

# Find the clock port behind a clock pin, through buffers, inverters and clock gates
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
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Collect the scan flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [list $inst $clock \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [dict size $flops]
if {$flop_count < 2 * $chains} {
  error "scan: $flop_count scan flops for $chains chains"
}

# Group each synchronizer's two stages into one unit
# A chain may not leave a synchronizer's first stage for anything but its second, so the two stay together.
set units {}
set paired {}
dict for {name item} $flops {
  if {![regexp {^(.*\.)stage1(\$.*)?$} $name -> prefix]} {
    continue
  }
  set partner ""
  dict for {other other_item} $flops {
    if {[string match "${prefix}stage2*" $other] && [regexp {^(.*\.)stage2(\$.*)?$} $other -> other_prefix] &&
        $other_prefix eq $prefix} {
      set partner $other
      break
    }
  }
  if {$partner eq ""} {
    error "scan: synchronizer stage $name has no second stage"
  }
  lassign $item inst clock x y
  lassign [dict get $flops $partner] partner_inst partner_clock partner_x partner_y
  if {$clock ne $partner_clock} {
    error "scan: the stages of synchronizer $prefix run on different clocks"
  }
  lappend units [list [list $inst $partner_inst] $clock $x $y $partner_x $partner_y]
  lappend paired $name $partner
}
set pairs [expr {[llength $paired] / 2}]
dict for {name item} $flops {
  if {$name in $paired} {
    continue
  }
  lassign $item inst clock x y
  lappend units [list [list $inst] $clock $x $y $x $y]
}

# Cut the ring of top logic into chains of equal flop count
# Every unit gets a place along the die edge nearest to it, counted anticlockwise from the south-west corner,
# so that each chain takes one stretch of the bands and columns around the lanes.
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
proc edge_position {x y} {
  global die_width die_height
  set to_south $y
  set to_east [expr {$die_width - $x}]
  set to_north [expr {$die_height - $y}]
  set to_west $x
  set nearest [expr {min($to_south, $to_east, $to_north, $to_west)}]
  if {$nearest == $to_south} {
    return $x
  } elseif {$nearest == $to_east} {
    return [expr {$die_width + $y}]
  } elseif {$nearest == $to_north} {
    return [expr {2 * $die_width + $die_height - $x}]
  }
  return [expr {2 * $die_width + 2 * $die_height - $y}]
}
set placed_units {}
foreach unit $units {
  lappend placed_units [list [edge_position [lindex $unit 2] [lindex $unit 3]] $unit]
}
set placed_units [lsort -real -index 0 $placed_units]
set groups {}
set group {}
set counted 0
set chain 0
foreach item $placed_units {
  set unit [lindex $item 1]
  lappend group $unit
  incr counted [llength [lindex $unit 0]]
  if {$counted >= ($chain + 1) * $flop_count / $chains && $chain < $chains - 1} {
    lappend groups $group
    set group {}
    incr chain
  }
}
lappend groups $group

# Give the chains their ports in the order of the ports along the south edge
proc port_place {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set port_order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend port_order [list $chain [lindex [port_place $block "scan_in\[[expr {$first_chain + $chain}]\]"] 0]]
}
set port_order [lsort -integer -index 1 $port_order]
set group_order {}
set index 0
foreach group $groups {
  set sum 0
  foreach unit $group {
    set sum [expr {$sum + [lindex $unit 2]}]
  }
  lappend group_order [list $index [expr {$sum / [llength $group]}]]
  incr index
}
set group_order [lsort -integer -index 1 $group_order]
set chain_groups {}
foreach port_item $port_order group_item $group_order {
  dict set chain_groups [lindex $port_item 0] [lindex $groups [lindex $group_item 0]]
}

# Order units by nearest neighbour, from a start point
proc nearest_path {units x y} {
  set path {}
  while {[llength $units]} {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 2] - $x) + abs([lindex $unit 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend path $unit
    set x [lindex $unit 4]
    set y [lindex $unit 5]
  }
  return $path
}

proc distance {from to} {
  return [expr {abs([lindex $from 4] - [lindex $to 2]) + abs([lindex $from 5] - [lindex $to 3])}]
}

# Splice the APB flops into the core flops of a chain
# The APB stretch goes where it adds the least wire, never first or last, so that every chain starts and ends
# on the core clock, on which its ports are timed.
proc splice {core apb} {
  if {[llength $apb] == 0} {
    return $core
  }
  if {[llength $core] < 2} {
    error "scan: a chain with APB flops needs two core flops to start and end on"
  }
  set best_cost 1e30
  foreach candidate [list $apb [lreverse $apb]] {
    for {set index 1} {$index < [llength $core]} {incr index} {
      set before [lindex $core [expr {$index - 1}]]
      set after [lindex $core $index]
      set cost [expr {[distance $before [lindex $candidate 0]] + [distance [lindex $candidate end] $after] -
        [distance $before $after]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [concat [lrange $core 0 [expr {$index - 1}]] $candidate [lrange $core $index end]]
      }
    }
  }
  return $best
}

# Remove a cell that drives nothing any more, and the ties and buffers that only fed it
proc drop_dead {inst} {
  set inputs {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        drop_dead $driver
      }
    }
  }
}

# Give a scan port a net of its own, free of the tie that the RTL put there
proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
    return $net
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      $pin disconnect
      drop_dead $driver
    }
  }
  return $net
}

# Find or make the net of an output pin
proc output_net {block inst pin name} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Place a new cell, in the fence group of a neighbour if it has one
proc place_beside {inst x y neighbour} {
  global block
  set core [$block getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setPlacementStatus PLACED
  if {$neighbour ne "" && [$neighbour getGroup] ne "NULL"} {
    [$neighbour getGroup] addInst $inst
  }
}

# Stitch each chain
# Each flop's QN drives the next SI. A lockup latch, open while its clock is low, follows the last flop of
# each clock, taking that flop's clock at its root, so that the next clock's flop sees the data change half a
# period later.
set clock_nets [dict create]
foreach clock {clk pclk} {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
set lockup_cell [$db findMaster $lockup_master]
set buffer_cell [$db findMaster $port_buffer_master]
if {$lockup_cell eq "NULL" || $buffer_cell eq "NULL"} {
  error "scan: no $lockup_master or $port_buffer_master in the libraries"
}
set report [open $reports/scan_chains.txt w]
puts $report "# Top chains: each flop's QN drives the next SI, so the data inverts at every flop."
set latches 0
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port_index [expr {$first_chain + $chain}]
  set group [dict get $chain_groups $chain]
  set core_units {}
  set apb_units {}
  foreach unit $group {
    if {[lindex $unit 1] eq "clk"} {
      lappend core_units $unit
    } else {
      lappend apb_units $unit
    }
  }
  lassign [port_place $block "scan_in\[$port_index\]"] start_x start_y
  set core_path [nearest_path $core_units $start_x $start_y]
  set apb_path {}
  if {[llength $apb_units]} {
    set apb_path [nearest_path $apb_units $start_x $start_y]
  }
  set order [splice $core_path $apb_path]

  # Link the flops, with a latch at each change of clock
  set previous [port_net $block "scan_in\[$port_index\]"]
  set previous_clock ""
  set previous_flop ""
  set elements {}
  set flop_total 0
  foreach unit $order {
    foreach flop [lindex $unit 0] {
      set clock [lindex [dict get $flops [$flop getName]] 1]
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        set latch [odb::dbInst_create $block $lockup_cell scan_lockup_top_${chain}_$latches]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [dict get $clock_nets $previous_clock]
        set previous [output_net $block $latch Q scan_lockup_top_${chain}_${latches}_q]
        set box [$previous_flop getBBox]
        place_beside $latch [$box xMax] [$box yMin] $previous_flop
        lappend elements "[$latch getName] lockup $previous_clock"
        incr latches
      }
      [$flop findITerm SI] connect $previous
      set previous [output_net $block $flop QN scan_chain_top_${chain}_[$flop getId]]
      set previous_clock $clock
      set previous_flop $flop
      lappend elements "[$flop getName] flop $clock"
      incr flop_total
    }
  }
  if {$previous_clock ne "clk"} {
    error "scan: top chain $chain ends on $previous_clock"
  }
  if {$flop_total > $chain_max} {
    error "scan: top chain $chain holds $flop_total flops, over the limit of $chain_max"
  }
  set longest [expr {max($longest, $flop_total)}]

  # Drive the scan output through a buffer at its pin
  set out_net [port_net $block "scan_out\[$port_index\]"]
  set buffer [odb::dbInst_create $block $buffer_cell scan_out_buffer_$port_index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [port_place $block "scan_out\[$port_index\]"] pin_x pin_y
  place_beside $buffer $pin_x $pin_y ""

  puts $report "chain $port_index: scan_in\[$port_index\] $flop_total flops scan_out\[$port_index\]"
  foreach element $elements {
    puts $report "  $element"
  }
  puts "scan: top chain $port_index holds $flop_total flops, [llength [lsearch -all $elements *lockup*]] lockup latches"
}
close $report
puts "scan: $flop_count flops in $chains top chains, the longest $longest, $pairs synchronizers kept whole,\
  $latches lockup latches"
