# Top global placement

source flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use [flow_setting FLOW_DONT_USE]

# Place for timing inside the regions
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Stitch the scan chains by the placement, then legalize the new latches and buffers
source flow/scan/top_stitch.tcl
detailed_placement
check_placement

# Report at the slow corner with ideal clocks
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 10 > $reports/gplace_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/gplace_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/gplace_checks.txt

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

set report [open $reports/gplace.txt w]
foreach {label value} [list \
    "cells" $cells \
    "cell area um2" [format %.1f $area] \
    "setup WNS ps" [format %.1f [sta::worst_slack -max]] \
    "setup TNS ps" [format %.1f [sta::total_negative_slack -max]] \
    "hold WNS ps" [format %.1f [sta::worst_slack -min]]] {
  puts "gplace: $label $value"
  puts $report "$label: $value"
}
close $report

source flow/common/save.tcl
