# Top clock tree

source flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use [flow_setting FLOW_DONT_USE]

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees
# The lanes' models carry their own clock insertion delay, and the tree reaches each lane's clock pin that much
# earlier than the top's registers, so that the skew holds across the hierarchy.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew_built.txt

# Time the tree at both corners in both modes, with the port budgets counted from the tree's mean arrival
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Report every scene
estimate_parasitics -placement
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 > $reports/cts_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 > $reports/cts_hold_$scene.txt
}
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -include_internal_latency > $reports/cts_skew_hierarchy.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_checks.txt

source flow/top/figures.tcl
stage_figures cts

source flow/common/save.tcl
