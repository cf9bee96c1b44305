# Release 1.1 ECO finish

source flow/common/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
source flow/top/figures.tcl
source flow/eco/slacks.tcl
set eco_reports [file dirname [flow_setting FLOW_IN]]

# Violations of a router report, as boxes in um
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

# Every signal net with a pin within a margin of any of the boxes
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

# Route again until clean, taking up every wire near a violation
# The router does not rip up wires of nets that the ECO left alone, so a new wire that meets an old one in a
# crowded place stays a violation. Taking up only the two nets of each violation left as many as before (75 to
# 76 in one round), so every net with a pin within a few microns of a violation is routed afresh, with a wider
# margin in each round.
proc route_clean {report label} {
  global route_iterations routed reports
  set violations [llength [violation_boxes $report]]
  puts "finish: $label starts with $violations violations"
  set margin 3.0
  for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
    set nets [nets_near [violation_boxes $report] $margin]
    global_route -start_incremental
    set taken 0
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set routed [$net getName] 1
        incr taken
      }
    }
    global_route -end_incremental
    puts "finish: $label round $round takes up the wires of $taken nets within $margin um of a violation"
    set report $reports/${label}_drc_$round.rpt
    detailed_route -output_drc $report -droute_end_iter $route_iterations
    set violations [detailed_route_num_drvs]
    puts "finish: $label round $round leaves $violations violations"
    set margin [expr {$margin * 2}]
  }
  return $violations
}

# The cells that the ECO stage added, and the nets it routed: every net with a pin on one of them
set added [dict create]
set listed [open $eco_reports/cells_added.txt]
foreach name [split [string trim [read $listed]] \n] {
  dict set added $name 1
}
close $listed
set routed [dict create]
dict for {name flag} $added {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set routed [$net getName] 1
    }
  }
}

# Start from the violations that the ECO stage's router left
set violations [route_clean $eco_reports/eco_drc.rpt route]

# Repair hold on the extracted wires
# A new flop's scan or reset input can miss hold once its real wires are known, and the new flops' clock pins
# move the arrival on their leaves by a few picoseconds, which took the last 1 ps of hold from two start scan
# paths. Start cells stay held, so the repair adds hold buffers in front of the pins that miss and changes
# nothing else.
time_extracted $reports/finish_hold.spef
set hold_worst [sta::worst_slack -min]
puts [format "finish: hold %.1f ps on extracted wires before repair" $hold_worst]
if {$hold_worst < 0} {
  set held_cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $added [$inst getName]] && ![string match FILLER* $master]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin 2
  set_dont_use $hold_cells
  foreach inst $held_cells {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }

  # Legalize the hold buffers with every other cell locked, and route the nets they split
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  check_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set buffers 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    incr buffers
    dict set added [$inst getName] 1
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set routed [$net getName] 1
      }
    }
  }
  global_route -end_incremental
  puts "finish: $buffers hold buffers added"
  detailed_route -output_drc $reports/hold_drc_0.rpt -droute_end_iter $route_iterations
  set violations [route_clean $reports/hold_drc_0.rpt hold]
}
set figures [open $reports/route_violations.txt w]
puts $figures "router violations: $violations"
close $figures

# List what the ECO added and routed
set out [open $reports/cells_added.txt w]
puts $out [join [lsort [dict keys $added]] \n]
close $out
set out [open $reports/rerouted_nets.txt w]
puts $out [join [lsort [dict keys $routed]] \n]
close $out
puts "finish: [dict size $added] cells added, [dict size $routed] nets routed again"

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
