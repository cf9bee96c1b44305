# Top detailed placement

source flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use [flow_setting FLOW_DONT_USE]

# Release the regions
# The regions held each group in its part of the floorplan through global placement. Cells outside a group
# may not enter a region, so the buffers that the repairs add would be pushed out of the bands into the
# channels. The groups are dissolved first, and legalization keeps the placed cells where they stand.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Keep the synchronizers and the TAP as they are
# Repairs may copy a flip-flop to share out its loads. A copied synchronizer stage could resolve apart from
# its twin, so the stages of every synchronizer and every flip-flop with an asynchronous reset (the reset
# synchronizers and the TAP) are left untouched.
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[string match DFFASR* [$master getName]] || [string match {*.stage[12]$*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept synchronizer and TAP flip-flops kept as they are"

# Put a buffer behind every input port and in front of every output port
# The port buffering leaves out inputs under case analysis and the APB reset, so every input that still meets
# logic other than one buffer gets its buffer by hand.
buffer_ports
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
      [$port getName] in {clk pclk tck}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first_load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first_load getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
  insert_buffer -net [get_nets -of_objects [get_ports [$port getName]]] -buffer_cell $port_buffer_master \
    -buffer_name ${name}_buffer \
    -net_name ${name}_buffered
  puts "place: [$port getName] buffered by hand"
}

# Repair slew, load, fanout and setup, then legalize
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -case_ports -slew_margin $slew_margin
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Report at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_checks.txt

# Count the top's own cells
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $reports/place.txt w]
foreach {label value} [list \
    "cells" $cells \
    "cell area um2" [format %.1f $area] \
    "setup WNS ps" [format %.1f [sta::worst_slack -max]] \
    "setup TNS ps" [format %.1f [sta::total_negative_slack -max]] \
    "hold WNS ps" [format %.1f [sta::worst_slack -min]]] {
  puts "place: $label $value"
  puts $report "$label: $value"
}
close $report

source flow/common/save.tcl
