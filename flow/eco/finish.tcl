# Release 1.1 ECO finish
# A pass times the routed ECO on extracted wires. Where a new path misses setup or hold, or a net misses its
# slew, load or fanout limit, it repairs the new cells alone, legalizes the new buffers, takes up the wires of
# the nets they split and writes the design for the route stage, which runs again before the next pass. A
# pass that finds nothing to repair fills the rows and writes the result. The last pass must find nothing.

source flow/common/open.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
source flow/top/figures.tcl
source flow/eco/slacks.tcl
set pass [flow_setting ECO_PASS]

# The cells that the ECO added so far
set added [dict create]
set listed [open [flow_setting ECO_ADDED]]
foreach name [split [string trim [read $listed]] \n] {
  dict set added $name 1
}
close $listed

# Time the routed design
time_extracted $reports/finish_check_$pass.spef
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  [sta::max_fanout_violation_count]}]
puts [format "finish: pass %d: setup %.1f ps, hold %.1f ps and %d limit violations on extracted wires" \
  $pass $setup_worst $hold_worst $limits]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_check_$pass.txt

# Read every scan enable copy with scan_en free
# Both modes hold scan_en by case analysis, under which the enable tree's buffers have no output slew, so the
# limit check above never sees it. The command's extraction read 0.2565 ns at u_mbist.bist_clear's enable, on
# a copy that no new flop joined: its wire was routed again, and the copy above it took new loads. Every copy
# that reads over 250 ps is repaired with the nets that miss a limit; the flow's extraction read the worst
# copies of the 1.0 top 3 to 6% above the command's.
free_scan_enable 1
set enable_now [enable_slews]
free_scan_enable 0
set enable_over {}
set enable_report [open $reports/finish_scan_enable_$pass.txt w]
foreach copy [lsort [dict keys $enable_now]] {
  set slew [dict get $enable_now $copy]
  puts $enable_report [format "%s\t%.1f" $copy $slew]
  if {$slew > 250.0} {
    lappend enable_over $copy
  }
}
close $enable_report
puts [format "finish: pass %d: %d scan enable copies, worst %.1f ps with scan_en free, %d over 250 ps" $pass \
  [dict size $enable_now] [tcl::mathfunc::max {*}[dict values $enable_now]] [llength $enable_over]]
incr limits [llength $enable_over]

# Repair the new cells alone, every start cell held, and for the slew repair every net held that has no pin on an
# added cell and meets its limits
# A new flop's scan or reset input can miss hold once its real wires are known, and the new flops' clock pins
# move the arrival on their leaves by a few picoseconds. Slew, load and fanout are repaired with the flow's
# margin in every pass, since the command's extraction read 0.2511 ns on a scan enable copy that new flops
# joined where the flow's read it within the limit. The repairs buffer the nets that miss and change nothing
# else; a pass that changes nothing goes on to the fill.
set pins_before [dict create]
foreach net [$block getNets] {
  set places {}
  foreach term [$net getITerms] {
    lappend places "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  dict set pins_before [$net getName] [lsort $places]
}
# Start cells are locked as well, since the repairs legalize as they go and shifted three of them by a site
set held_cells {}
set locked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $added [$inst getName]] && ![string match FILLER* $master]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
# Nets that miss a limit now are free too, wherever they are: a wire beside new ones can miss by a few ps
set missing [dict create]
set report [open $reports/finish_check_$pass.txt]
while {[gets $report line] >= 0} {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    foreach pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] {
      foreach net [get_nets -quiet -of_objects $pin] {
        dict set missing [get_full_name $net] 1
      }
    }
  }
}
close $report
foreach copy $enable_over {
  dict set missing $copy 1
}
if {[dict size $missing] == 0 && $limits > 0} {
  error "finish: $limits limit violations, but no pin of them read from $reports/finish_check_$pass.txt"
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set touches [dict exists $missing [$net getName]]
  foreach term [$net getITerms] {
    if {$touches || [dict exists $added [[$term getInst] getName]]} {
      set touches 1
      break
    }
  }
  if {!$touches} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
free_scan_enable 1
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
free_scan_enable 0
# The timing repairs may buffer any net on a path that misses: a start scan path's hold can miss by the new
# clock loads, and only a buffer on its start net mends it.
foreach net $held_nets {
  $net setDoNotTouch 0
}
# Keep a margin on setup, since the command's extraction read the 1.0 top 2 ps worse than the flow's
# Sizing comes first, and buffers only where sizing leaves a miss, so that few new nets are routed again.
set finish_setup_margin 12
if {$setup_worst < $finish_setup_margin} {
  repair_timing -setup -setup_margin $finish_setup_margin -sequence {size swap vt_swap}
  if {[sta::worst_slack -max] < $finish_setup_margin} {
    repair_timing -setup -setup_margin $finish_setup_margin
  }
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 2
set_dont_use $hold_cells
# Keep more hold on the new paths from the beam ready inputs to the refusal flops
# The flow counts their input delay from the top's own mean clock arrival, and flat timing across the
# hierarchy from the mean over both levels, which comes about 15 ps earlier at the fast corner: it read
# -2.6 ps at link_refused[2] where the flow read +12.6 ps. A delay cell goes in front of each refusal flop
# below the margin whose setup slack can take it.
set port_hold_margin 20
set port_setup_room 45
foreach pin [get_pins {link_refused*/D}] {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold >= $port_hold_margin} {
    continue
  }
  if {$setup < $port_setup_room} {
    puts [format "finish: %s keeps %.1f ps of hold, since its setup slack of %.1f ps takes no delay cell" \
      [get_full_name $pin] $hold $setup]
    continue
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name eco_port_hold_$pass -net_name eco_port_hold_${pass}_net
  puts [format "finish: delay cell in front of %s, which had %.1f ps of hold and %.1f ps of setup" \
    [get_full_name $pin] $hold $setup]
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changes
  }
}
# A pin swap or a buffer taken out changes no cell's master but still takes up wires
foreach net [$block getNets] {
  set places {}
  foreach term [$net getITerms] {
    lappend places "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $places]} {
    incr changes
  }
}
puts "finish: pass $pass repairs changed $changes cells and nets"

if {$changes} {
  if {$pass >= [flow_setting ECO_LAST_PASS]} {
    error "finish: the last pass still repairs (setup $setup_worst, hold $hold_worst, $limits limit violations)"
  }

  # Legalize the new buffers with every other cell locked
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
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr buffers
      dict set added $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  foreach name $resized {
    if {![dict exists $added $name]} {
      error "finish: start cell $name was resized"
    }
  }

  # Take up the wires of every net whose pins changed, and of every net on a resized new cell
  set taken 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set places {}
    foreach term [$net getITerms] {
      lappend places "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [lsort $places]}]
    foreach term [$net getITerms] {
      if {[lsearch -exact $resized [[$term getInst] getName]] >= 0} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "finish: pass $pass added $buffers buffers and resized [llength $resized] new cells; $taken nets to route again"
  set out [open $reports/cells_added.txt w]
  puts $out [join [lsort [dict keys $added]] \n]
  close $out
  set out [open $reports/cells_repaired.txt w]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [lsearch -exact $resized [$inst getName]] >= 0} {
      puts $out [$inst getName]
    }
  }
  close $out
  write_def $reports/repaired.def
  puts "finish: wrote $reports/repaired.def for the route stage"
  exit 0
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Stop on a miss that the repair of the new cells left
if {$setup_worst < 0 || $hold_worst < 0 || $limits > 0} {
  error "finish: pass $pass leaves setup $setup_worst ps, hold $hold_worst ps and $limits limit violations"
}

# Fill the rows again and join every cell to the supplies
set out [open $reports/cells_added.txt w]
puts $out [join [lsort [dict keys $added]] \n]
close $out
filler_placement $filler_masters
global_connect
check_placement
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "finish: $floating supply pins are on no net"
}

# Time the result
time_extracted $reports/finish.spef
path_slacks after
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 20 > $reports/finish_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 20 > $reports/finish_hold_$scene.txt
}
report_clock_skew > $reports/finish_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_checks.txt

# Read every scan enable copy's slew with scan_en free, on the final wires
free_scan_enable 1
set enable_final [enable_slews]
free_scan_enable 0
set enable_over 0
set enable_report [open $reports/finish_scan_enable.txt w]
foreach copy [lsort [dict keys $enable_final]] {
  set slew [dict get $enable_final $copy]
  puts $enable_report [format "%s\t%.1f" $copy $slew]
  if {$slew > 250.0} {
    incr enable_over
  }
}
close $enable_report
if {$enable_over} {
  error "finish: $enable_over scan enable copies read over 250 ps with scan_en free"
}
puts [format "finish: all %d scan enable copies read 250 ps or less with scan_en free, the worst %.1f ps" \
  [dict size $enable_final] [tcl::mathfunc::max {*}[dict values $enable_final]]]
stage_figures finish

source flow/common/save.tcl
