# Stage figures

# Extract the routed wires and hand them to the timer through a SPEF file
proc time_extracted {spef args} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$args
  write_spef $spef
  read_spef $spef
}

# Find the worst slack and the total negative slack of one scene
proc scene_slack {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list "none" 0.0]
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return [list [format %.1f $worst] [format %.1f $total]]
}

# Print and keep the cells, area and slack of a stage
proc stage_figures {stage} {
  global reports tap_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set fast_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr fast_cells
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  set figures [list "cells" $cells "cell area um2" [format %.1f $area] \
    "SLVT share %" [format %.1f [expr {100.0 * $fast_cells / $cells}]] \
    "hold buffer area %" [format %.1f [expr {100.0 * $hold_area / $area}]]]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    lassign [scene_slack $scene max] worst total
    lappend figures "setup WNS $scene ps" $worst "setup TNS $scene ps" $total
    lassign [scene_slack $scene min] worst total
    lappend figures "hold WNS $scene ps" $worst "hold TNS $scene ps" $total
  }
  set report [open $reports/$stage.txt w]
  foreach {label value} $figures {
    puts "$stage: $label $value"
    puts $report "$label: $value"
  }
  close $report
}
