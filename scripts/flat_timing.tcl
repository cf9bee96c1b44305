# Flat timing of one mode and corner

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: MISS $name is not set"
    exit 1
  }
  return $::env($name)
}
proc result {key value} {
  puts "flat_timing: $key $value"
  puts $::results "$key $value"
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set lane [setting FLAT_LANE]
set lanes_expected [setting FLAT_LANE_COUNT]
set results [open [setting FLAT_RESULTS] w]
puts "flat_timing: $top in mode $mode at the $corner corner"

# Read the cells, macros and netlists
foreach lib [setting FLAT_LIBS] {
  read_liberty $lib
}
foreach netlist [setting FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design $top

# Fail on any cell that no Liberty file describes, which would time as an empty box
set unresolved {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] eq "NULL" && ![get_property $cell is_hierarchical] &&
      [llength [get_pins -quiet -of_objects $cell]] > 0} {
    lappend unresolved [get_property $cell ref_name]
  }
}
if {[llength $unresolved]} {
  puts "flat_timing: MISS [llength $unresolved] cells have no timing view, as [lindex [lsort -unique $unresolved] 0]"
  exit 1
}

# Find the lane instances
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $lane} {
    lappend lanes [get_full_name $cell]
  }
}
result lanes [llength $lanes]
if {[llength $lanes] != $lanes_expected} {
  puts "flat_timing: MISS [llength $lanes] instances of $lane, expected $lanes_expected"
  exit 1
}

# Read the parasitics of each level
# The constraints set port loads that replace what a parasitics file gave those nets, so the files are read
# again after the constraints.
proc read_parasitics {} {
  read_spef [setting FLAT_TOP_SPEF]
  foreach instance $::lanes {
    read_spef -path $instance [setting FLAT_LANE_SPEF]
  }
}
read_parasitics

# Constrain the mode behind a built tree, so the port budgets count from the mean clock arrival
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting FLAT_SDC]
set_propagated_clock [all_clocks]
read_parasitics

# Count the drivers of loaded nets without parasitics
# An unread input port has no wire, and a net held constant by tie cells has no timing, so neither needs any.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found [0-9]+ unannotated drivers} $text]} {
  puts $text
  puts "flat_timing: MISS the annotation report could not be read"
  exit 1
}
set unannotated 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set object [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {$object eq ""} {
    puts "flat_timing: MISS unparsed line of the annotation report: $line"
    exit 1
  }
  if {[string first / $name] >= 0 && ![catch {get_property $object activity} activity] &&
      [lindex $activity 2] eq "constant"} {
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    continue
  }
  incr unannotated
  if {$unannotated <= 10} {
    puts "flat_timing: no parasitics on the net of $name"
  }
}
result unannotated_drivers $unannotated

# Report setup and hold
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
result setup_wns_ps [format %.3f $setup]
result setup_tns_ps [format %.3f $tns]
result hold_wns_ps [format %.3f $hold]
set reports [setting FLAT_REPORTS]
report_checks -path_delay max -group_path_count 5 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/hold.txt
report_clock_skew > $reports/skew.txt
report_clock_latency > $reports/latency.txt

# Measure the spread of clock arrival over the registers of both levels
# A register's arrival is taken midway between its early and late arrival, and macros and clock gates are
# left out, as for the port budgets.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set earliest ""
  set latest ""
  set count 0
  foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
      continue
    }
    set arrival [expr {($late + $early) / 2}]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
    incr count
  }
  if {$count == 0} {
    continue
  }
  result "skew_ps $name" [format "%.1f %d %s %s" [expr {[lindex $latest 0] - [lindex $earliest 0]}] $count \
    [lindex $earliest 1] [lindex $latest 1]]
}
result end ok
close $results
exit 0
