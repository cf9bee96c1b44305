# Top routing

source flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use [flow_setting FLOW_DONT_USE]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]

# Route globally around the reserved M7 tracks, whose obstructions stay in place
# The router gets its full count of rounds against congestion, since by default it may stop early with a few
# edges over, and it stops with an error if overflow remains.
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations $route_congestion_rounds
estimate_parasitics -global_routing
source flow/top/figures.tcl
stage_figures route_global_first

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 > $reports/global_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 > $reports/global_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_checks.txt
stage_figures route_global

# Route in detail
source flow/top/detail_route.tcl
set violations [route_again $reports/route_drc.rpt]
puts "route: $violations router violations"
set figures [open $reports/route_violations.txt w]
puts $figures "router violations: $violations"
close $figures

source flow/common/save.tcl
