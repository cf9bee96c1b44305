# Lane global route

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/lane/scenes.tcl
source flow/lane/report.tcl
set_dont_use [concat [flow_setting FLOW_DONT_USE] $clock_gate_dont_use]
propagate_clocks

# Route on a grid with room kept back on each layer
# The router gets its full count of rounds against congestion, since it may stop early with a few
# edges over.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
lane_report groute_start

# Repair on the routes, then route the changes
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
lane_report groute

source flow/common/save.tcl
