# Top finish

source flow/common/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
source flow/top/figures.tcl

# Fill every gap in the rows, and join the fillers to the supplies
filler_placement $filler_masters
global_connect
check_placement

# Report every scene on extracted wires
time_extracted $reports/finish.spef
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 20 > $reports/finish_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 20 > $reports/finish_hold_$scene.txt
}
report_clock_skew > $reports/finish_skew.txt
report_clock_skew -include_internal_latency > $reports/finish_skew_hierarchy.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_checks.txt
stage_figures finish

source flow/common/save.tcl
