# Release 1.1 ECO finish

source flow/common/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
source flow/top/figures.tcl
source flow/eco/slacks.tcl

# Route again until clean, taking up every wire near a violation
# The router does not rip up wires of nets that the ECO left alone, so a new wire that meets an old one in a
# crowded place stays a violation. Taking up only the two nets of each violation left as many as before (75 to
# 76 in one round), so every net with a pin within a few microns of a violation is routed afresh.
proc violation_boxes {file} {
  set boxes {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $report
  return $boxes
}
proc nets_near {boxes margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach near $boxes {
      lassign $near bx0 by0 bx1 by1
      if {$x1 >= $bx0 - $margin && $x0 <= $bx1 + $margin && $y1 >= $by0 - $margin && $y0 <= $by1 + $margin} {
        foreach term [$inst getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set nets [$net getName] $net
          }
        }
        break
      }
    }
  }
  return [dict values $nets]
}
# Start from the violations that the ECO stage's router left
file copy -force [file dirname [flow_setting FLOW_IN]]/eco_drc.rpt $reports/finish_drc_0.rpt
set violations [llength [violation_boxes $reports/finish_drc_0.rpt]]
puts "finish: the ECO stage left $violations violations"
set margin 3.0
for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
  set nets [nets_near [violation_boxes $reports/finish_drc_[expr {$round - 1}].rpt] $margin]
  global_route -start_incremental
  set taken 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  global_route -end_incremental
  puts "finish: round $round takes up the wires of $taken nets within $margin um of a violation"
  detailed_route -output_drc $reports/finish_drc_$round.rpt -droute_end_iter $route_iterations
  set violations [detailed_route_num_drvs]
  puts "finish: round $round leaves $violations violations"
  set margin [expr {$margin * 2}]
}
set figures [open $reports/route_violations.txt w]
puts $figures "router violations: $violations"
close $figures

# Fill the rows again and join every cell to the supplies
filler_placement $filler_masters
global_connect
check_placement

# Time the result
if {$violations > 0} {
  puts "finish: the router leaves $violations violations, which sign-off will show"
  time_extracted $reports/finish.spef -allow_connection_faults
} else {
  time_extracted $reports/finish.spef
}
path_slacks after
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 20 > $reports/finish_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 20 > $reports/finish_hold_$scene.txt
}
report_clock_skew > $reports/finish_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_checks.txt
stage_figures finish

source flow/common/save.tcl
