# Lane views for the top

# Read the routed lane at one corner only
# With several corners loaded, every view would get the slow corner's clock-to-output and hide hold
# misses at the top.
set ::clock_tree_built 1
source flow/common/open.tcl
set corner [flow_setting FLOW_VIEW_CORNER]
set views [flow_setting FLOW_VIEWS]
file mkdir $views
set_propagated_clock [all_clocks]

# Time the scan outputs too
# The functional mode cuts them, but the top times its chains through them in shift mode.
unset_path_exceptions -to [get_ports scan_out*]

# Write the timing view from the extracted wires, or from estimates before routing
if {[flow_setting FLOW_VIEW_ROUTED]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name pss_lane_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# Write the abstract once, with the supply pins on the top layer
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
