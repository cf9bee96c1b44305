# Lane finish

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/lane/scenes.tcl
source flow/lane/report.tcl
propagate_clocks

# Fill any gap left in the rows, and tie every supply pin
filler_placement $fill_cells
global_connect
check_placement

# Extract the wires, keep them for the hand-off, and time them
set out [flow_setting FLOW_OUT]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
lane_report finish
report_clock_skew > $reports/finish_skew.txt

source flow/common/save.tcl
