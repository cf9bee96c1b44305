# Lane detailed route

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/lane/scenes.tcl
source flow/lane/report.tcl
propagate_clocks

# Fill every row before routing
# The decap cells hold M1 shapes of their own, which the router must see.
filler_placement $fill_cells
global_connect
check_placement

# Route on the guides of the global route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1
set violations [router_violations $reports/route_drc.rpt]
puts "route: $violations router violations"

# Time the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
lane_report route

source flow/common/save.tcl
