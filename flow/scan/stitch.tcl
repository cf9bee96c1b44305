# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the chains, one for each scan_in bit
set chain_ports {}
foreach port [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} {
    dict set chain_ports $index [$port getName]
  }
}
set chains [dict size $chain_ports]
if {$chains == 0} {
  error "scan: the design has no scan_in port"
}

# Collect the scan flops with their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  error "scan: $flop_count scan flops for $chains chains"
}

# Cut the lane into bands of equal flop count from south to north
# Chain j takes band j, so the scan ports, which are ordered along the side edges, meet their own band.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set bands {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chains}]
  lappend bands [lrange $flops $start [expr {$end - 1}]]
  set start $end
}

# Order each band as a serpentine of three strips, west to east, back, and east again
proc serpentine {band} {
  set count [llength $band]
  set ordered {}
  for {set strip 0} {$strip < 3} {incr strip} {
    set part [lrange $band [expr {$strip * $count / 3}] [expr {($strip + 1) * $count / 3 - 1}]]
    if {$strip % 2} {
      lappend ordered {*}[lsort -integer -decreasing -index 1 $part]
    } else {
      lappend ordered {*}[lsort -integer -index 1 $part]
    }
  }
  return $ordered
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

# Put a lockup latch just inside the core beside its scan port, so that the port's half-period path
# stays short in every mode
proc place_at_port {lockup block port_name} {
  set pin [lindex [[$block findBTerm $port_name] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set master [$lockup getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
}

# Stitch each chain between its lockup latches
# The latches take the clock at its root rather than behind a clock gate, so that they are clocked in
# every mode and stand on the tree's trunk like the flops' own gates.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "scan: the design has no clock port clk"
}
set clock_net [$clock_port getNet]
set entry_master [$db findMaster $lockup_entry_master]
set exit_master [$db findMaster $lockup_exit_master]
set report [open $reports/scan_chains.txt w]
puts $report "# Each flop's QN drives the next SI, so the data inverts at every flop of a chain."
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [serpentine [lindex $bands $chain]]

  # Add the entry latch, open while the clock is high, so that the lane takes scan_in on the falling edge
  set entry [odb::dbInst_create $block $entry_master scan_lockup_in_$chain]
  [$entry findITerm D] connect [port_net $block scan_in\[$chain\]]
  [$entry findITerm CLK] connect $clock_net
  set previous [output_net $block $entry Q scan_chain_${chain}_head]
  place_at_port $entry $block scan_in\[$chain\]

  # Link the flops, each QN to the next SI
  foreach item $order {
    set flop [lindex $item 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop QN scan_chain_${chain}_[$flop getId]]
  }

  # Add the exit latch, open while the clock is low, so that scan_out changes on the falling edge
  set exit [odb::dbInst_create $block $exit_master scan_lockup_out_$chain]
  [$exit findITerm D] connect $previous
  [$exit findITerm CLK] connect $clock_net
  [$exit findITerm Q] connect [port_net $block scan_out\[$chain\]]
  place_at_port $exit $block scan_out\[$chain\]

  puts $report "chain $chain: scan_in\[$chain\] [$entry getName] [llength $order] flops [$exit getName] scan_out\[$chain\]"
  foreach item $order {
    puts $report "  [[lindex $item 0] getName]"
  }
  puts "scan: chain $chain holds [llength $order] flops"
}
close $report
