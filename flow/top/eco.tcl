# Top ECO on the routed database

source flow/common/open.tcl
set block [ord::get_db_block]
set_dont_use [flow_setting FLOW_DONT_USE]
set ::clock_tree_built 1
source flow/top/scenes.tcl
set_propagated_clock [all_clocks]
source flow/top/figures.tcl
source flow/top/detail_route.tcl

# Start the core clock's inputs earlier for hold, as the whole block's mean arrival does
# With the lanes flat, the mean clock arrival over every register of the block comes 21.4 ps before the top's
# own at the fast corner (run top_flat_ports), so the inputs' hold window opens that much earlier than the top
# alone shows. Each scene's constraints belong to its mode, so one scene a mode is enough.
set port_hold_offset 25
set port_hold_inputs {func {pix_valid pix_data[*] beam*_ready} shift {pix_valid pix_data[*] beam*_ready scan_in[*] rst_n}}
foreach {mode ports} $port_hold_inputs {
  set_scene ${mode}_fast
  set_input_delay -min [expr {-$port_hold_offset}] {*}[at_mean_arrival clk] [get_ports $ports]
}
set_scene func_slow

# Time the routed design on extracted wires
time_extracted $reports/eco_before.spef
stage_figures eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_checks_before.txt

# Note each net's pins and their places, to find the nets that the repairs touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set places {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend places "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# Repair slew, load, setup and hold where any of them fails, or hold is left with less than its margin
set setup_worst [sta::worst_slack -max]
set hold_worst [sta::worst_slack -min]
set limits [sta::max_slew_violation_count]
set limits [expr {$limits + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
set route_violations [lindex [split [string trim [read [open [file dirname [flow_setting FLOW_IN]]/route_violations.txt]]] :] 1]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, %d limit violations, %d router violations" \
  $setup_worst $hold_worst $limits $route_violations]
if {$setup_worst < 0 || $hold_worst < $hold_margin || $limits > 0} {
  set before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  check_placement

  # Take up the wires of every net whose pins changed or moved, so that they are routed again
  set after [net_pins]
  set rerouted 0
  dict for {name places} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $places} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  global_route -end_incremental
  set violations [route_again $reports/eco_drc.rpt]
} elseif {$route_violations > 0} {
  set violations [route_again $reports/eco_drc.rpt]
} else {
  set violations 0
}

# Extract again, also over faults that the router left, so that they are reported rather than hidden
if {$violations > 0} {
  puts "eco: the router leaves $violations violations, which sign-off will show"
  time_extracted $reports/eco.spef -allow_connection_faults
} else {
  time_extracted $reports/eco.spef
}
puts "eco: $violations router violations"
set figures [open $reports/route_violations.txt w]
puts $figures "router violations: $violations"
close $figures

# Report every scene
foreach scene {func_slow func_fast shift_slow shift_fast} {
  report_checks -scene $scene -path_delay max -group_path_count 10 > $reports/eco_setup_$scene.txt
  report_checks -scene $scene -path_delay min -group_path_count 10 > $reports/eco_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_checks.txt
stage_figures eco

source flow/common/save.tcl
