# Lane timing ECO

set ::clock_tree_built 1
source flow/common/open.tcl
source flow/lane/scenes.tcl
source flow/lane/report.tcl
set block [ord::get_db_block]
set_dont_use [concat [flow_setting FLOW_DONT_USE] $clock_gate_dont_use]
propagate_clocks

# Time the routed wires
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
lane_report eco_start

# Count what the routed lane misses
proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {VIOLATED} $text]
}
set setup_worst 1e30
set hold_worst 1e30
foreach scene $lane_scenes {
  set setup_worst [expr {min($setup_worst, [scene_slack $scene max])}]
  set hold_worst [expr {min($hold_worst, [scene_slack $scene min])}]
}
set limits [limit_violations]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, %d limit violations" $setup_worst $hold_worst $limits]

# Note each cell's master and place, to find the nets that the repair touches
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin && $limits == 0} {
  puts "eco: the routed lane meets its margins, nothing to repair"
} else {
  set before [cell_places $block]
  remove_fillers
  global_route -start_incremental

  # Repair limits, setup and hold on the extracted wires
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin

  # Give each endpoint that hold repair left a delay cell of its own
  set index 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold_$index \
      -net_name eco_hold_$index]
    puts "eco: delay cell [get_full_name $buffer] before [get_full_name $pin]"
    incr index
  }
  set_dont_use $hold_cells
  detailed_placement
  check_placement
  filler_placement $fill_cells
  global_connect

  # Take the wires off every net of a new, resized or moved cell, and route them again
  set after [cell_places $block]
  set touched {}
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
      continue
    }
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1
  puts "eco: [router_violations $reports/eco_drc.rpt] router violations"
  extract_parasitics -ext_model_file $rules -for_timing
}
lane_report eco

source flow/common/save.tcl
