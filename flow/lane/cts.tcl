# Lane clock tree

source flow/common/open.tcl
source flow/lane/scenes.tcl
source flow/lane/report.tcl
set block [ord::get_db_block]
set_dont_use [concat [flow_setting FLOW_DONT_USE] $clock_gate_dont_use]

# Estimate clock wires on M5, where the trunks run
set_wire_rc -clock -layer $clock_estimate_layer

# Take the macros' clock pins off the clock before the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers, and clock
# them far earlier than the flops that feed them, which costs hold buffers at every macro input.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq $clock_net} {
      lappend macro_clock_pins $pin
      $pin disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock"

# Build the tree from LVT buffers with the skew bounded
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -apply_ndr none

# Hang each macro clock pin on the register tree, beside the nearest leaf buffer of the free clock
# A buffer of its own, driven by the leaf buffer's input net, keeps the macro's large pin load off the
# registers' leaves and clocks the macro at the registers' latency. Leaves behind a clock gate are
# passed over, since the macros take the free clock.
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}
proc on_free_clock {inst clock_net} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $clock_net} {
      return 1
    }
    set inst [driver_of $net]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
proc leaf_buffers {block clock_net} {
  set leaves {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || ![on_free_clock $inst $clock_net]} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
  return $leaves
}
set clock_net [[$block findBTerm clk] getNet]
set leaves [leaf_buffers $block $clock_net]
if {[llength $leaves] == 0} {
  error "cts: the tree has no leaf buffers"
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $macro_clock_pins {
  lassign [$pin getAvgXY] found x y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set parent [[$nearest findITerm A] getNet]
  $pin connect $parent
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins [get_pins $pin_name] \
    -buffer_name clock_macro_$index -net_name clock_macro_$index \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts [format "cts: %s hangs on %s, %.1f um from leaf %s" $pin_name [$parent getName] \
    [expr {$best / double($dbu)}] [$nearest getName]]
  incr index
}

# Put a buffer between each port and the logic that meets it directly
# The scan ports meet their lockup latches and a few control inputs meet a gate, so the top would drive
# or load those cells straight across the boundary. Setup repair takes a buffer off a lockup latch's
# path, which always shows zero slack, so the buffers are kept from repair.
proc port_meets_logic {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    set facing [expr {[$port getIoType] eq "INPUT" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
    if {$facing && ![regexp {^(BUF|INV|HB)} [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set index 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] eq "clk" || ![port_meets_logic $port]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set net [get_nets -of_objects [get_ports [list [$port getName]]]]
  set buffer [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer_$index \
    -net_name port_buffer_$index -location [list $x $y]]
  set_dont_touch $buffer
  incr index
}
puts "cts: $index ports buffered"
detailed_placement
check_placement

# Count port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_modes
propagate_clocks
estimate_parasitics -placement
lane_report cts_tree

# Repair setup, then hold with the delay cells allowed
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
lane_report cts

source flow/common/save.tcl
