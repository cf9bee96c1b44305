# Lane stage figures

set lane_scenes {func_slow func_fast shift_slow shift_fast}

# Find the worst slack of a scene, the lockup latches aside
# A latch that borrows time shows zero setup slack whatever its path, so it would hide the registers.
proc scene_slack {scene side} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 40 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$side eq "max" && [string match scan_lockup_* $endpoint]} {
      continue
    }
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Sum the negative slack of a scene's endpoints
proc scene_tns {scene side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# Measure the clock latency at the registers and at the macros, midway between early and late
# Clock gates are left out, since they sit high in the tree by design.
proc clock_latency {scene} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      continue
    }
    set latency [expr {($early + $late) / 2}]
    if {$master in [list $::boundary_macro $::line_macro]} {
      lappend macros $latency
    } else {
      lappend registers $latency
    }
  }
  set result [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  if {[llength $macros]} {
    lappend result [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]
  }
  return $result
}

# Count the cells, their area, the SLVT share and the hold buffers, taps and fillers aside
proc cell_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set fast 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [list $cells $area [expr {100.0 * $fast / $cells}] $hold_cells $hold_area]
}

# Print and keep a stage's figures
proc lane_report {stage} {
  set block [ord::get_db_block]
  lassign [cell_figures $block] cells area fast_share hold_cells hold_area
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set placed [expr {$placed + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set figures [list \
    "cells" $cells \
    "cell area um2" [format %.1f $area] \
    "utilization %" [format %.2f [expr {100.0 * $placed / $core_area}]] \
    "SLVT share %" [format %.1f $fast_share] \
    "hold buffers" $hold_cells \
    "hold buffer area %" [format %.2f [expr {100.0 * $hold_area / $area}]]]
  foreach scene $::lane_scenes {
    lappend figures "$scene setup WNS ps" [format %.1f [scene_slack $scene max]]
    lappend figures "$scene setup TNS ps" [format %.1f [scene_tns $scene max]]
    lappend figures "$scene hold WNS ps" [format %.1f [scene_slack $scene min]]
    lappend figures "$scene hold TNS ps" [format %.1f [scene_tns $scene min]]
  }
  foreach scene {func_slow func_fast} {
    set latency [clock_latency $scene]
    lappend figures "$scene register latency ps" [format "%.1f to %.1f" {*}[lrange $latency 0 1]]
    lappend figures "$scene register skew ps" [format %.1f [expr {[lindex $latency 1] - [lindex $latency 0]}]]
    if {[llength $latency] > 2} {
      lappend figures "$scene macro latency ps" [format "%.1f to %.1f" {*}[lrange $latency 2 3]]
    }
  }
  set report [open $::reports/$stage.txt w]
  foreach {label value} $figures {
    puts "$stage: $label $value"
    puts $report "$label: $value"
  }
  close $report
  report_checks -path_delay max -scenes func_slow -group_path_count 10 > $::reports/${stage}_setup.txt
  foreach scene {func_fast shift_fast} {
    report_checks -path_delay min -scenes $scene -group_path_count 10 > $::reports/${stage}_hold_$scene.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_checks.txt
}

# Count the violations in a router report
proc router_violations {file} {
  if {![file exists $file]} {
    error "report: the router left no report $file"
  }
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}
