# Lane detailed placement

source flow/common/open.tcl
set_dont_use [flow_setting FLOW_DONT_USE]

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Find the worst setup slack beside the lockup latches
# A latch that borrows time always shows zero slack, so the lockup latches are reported apart.
proc register_wns {} {
  group_path -name lockup -to [get_cells scan_lockup_*]
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    if {![string match scan_lockup_* [get_full_name [get_property $path endpoint]]]} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Report with ideal clocks
estimate_parasitics -placement
report_design_area
set ideal_wns [register_wns]
set ideal_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 > $reports/place_setup_ideal.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_checks.txt

# Count cells and the SLVT share, taps and fillers aside
set block [ord::get_db_block]
set cells 0
set fast_cells 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[string match *_SL [$master getName]]} {
    incr fast_cells
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / double($dbu) / $dbu}]

source flow/common/save.tcl

# Estimate propagated clocks with a trial tree, which is not saved
# The port budgets count from the mean clock arrival once the tree stands, so the constraints are read
# again behind it.
clock_tree_synthesis
set ::clock_tree_built 1
read_sdc [flow_setting FLOW_SDC]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.txt
report_clock_skew > $reports/place_skew.txt
set tree_wns [register_wns]
set tree_tns [sta::total_negative_slack -max]
set tree_hold [sta::worst_slack -min]

# Print and keep the figures
set report [open $reports/place.txt w]
foreach {label value} [list \
    "cells" $cells \
    "cell area um2" [format %.1f $cell_area] \
    "SLVT share %" [format %.1f [expr {100.0 * $fast_cells / $cells}]] \
    "ideal clock WNS ps" [format %.1f $ideal_wns] \
    "ideal clock TNS ps" [format %.1f $ideal_tns] \
    "trial tree WNS ps" [format %.1f $tree_wns] \
    "trial tree TNS ps" [format %.1f $tree_tns] \
    "trial tree hold WNS ps" [format %.1f $tree_hold]] {
  puts "place: $label $value"
  puts $report "$label: $value"
}
close $report
