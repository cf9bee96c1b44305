# Lane global placement

source flow/common/open.tcl
set_dont_use [flow_setting FLOW_DONT_USE]

# Place for timing, then stitch the scan chains by the placement
global_placement -timing_driven -density $place_density
source flow/scan/stitch.tcl

# Legalize, so that the keep-outs can be checked on this stage
detailed_placement
check_placement

# Report timing on estimated wires
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 > $reports/gplace_setup.txt

source flow/common/save.tcl
