# Grid-only IR trial of the top

source flow/common/open.tcl
set out $reports
set sources [flow_setting IR_SOURCES]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances
# These are the values that sign-off takes for ASAP7 in ohms a square or a cut. The kit gives none for M8 and
# M9, and sign-off carries M7's figure up to them.
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# Peak power at 1.1 GHz, in watts
# A lane carries eight 256x64 macros at 3.0 mW and two 64x64 macros at 2.0 mW. Its logic and the top's are
# estimates, stated in the trial's record. The trial runs at 1.25 times peak.
set margin 1.25
set lane_macros [expr {8 * 3.0e-3 + 2 * 2.0e-3}]
set lane_logic 20.0e-3
set top_logic 30.0e-3
if {[info exists ::env(IR_LANE_LOGIC_W)]} {
  set lane_logic $::env(IR_LANE_LOGIC_W)
}
if {[info exists ::env(IR_TOP_LOGIC_W)]} {
  set top_logic $::env(IR_TOP_LOGIC_W)
}
set lane_power [expr {$margin * ($lane_macros + $lane_logic)}]

# Lanes draw their power at their supply pins
set lanes {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pss_lane"} {
    lappend lanes $inst
  } elseif {[$inst isPlaced]} {
    lappend cells $inst
  } else {
    lappend unplaced $inst
  }
}
foreach inst $lanes {
  set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
}

# Spread the top's power evenly over its placed cells
# On the grid alone the only placed cells are the taps, which stand every 25 um in every row of the top's
# regions, so the current is drawn evenly over them.
set cell_power [expr {$margin * $top_logic / [llength $cells]}]
foreach inst $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
}
foreach inst $unplaced {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}
set total [expr {[llength $lanes] * $lane_power + $margin * $top_logic}]
puts [format "ir_trial: %d lanes at %.1f mW, %d top cells sharing %.1f mW, %.1f mW in all" \
  [llength $lanes] [expr {$lane_power * 1e3}] [llength $cells] [expr {$margin * $top_logic * 1e3}] \
  [expr {$total * 1e3}]]

# The top's share of the drop
set limits [open [flow_setting IR_LIMITS]]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $limits] -> share_limit]} {
  error "ir_trial: no ir_drop_pct in [flow_setting IR_LIMITS]"
}
close $limits

# Solve each rail from the bump sources
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $out/ir_trial.txt w]
set failed 0
puts $report [format "total_power_mw %.2f" [expr {$total * 1e3}]]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $sources/sources_$net.vsrc -voltage_file $out/ir_$net.csv \
    -enable_em -em_outfile $out/ir_${net}_current.csv
  set level [expr {$net eq "VDD" ? $supply_volts : 0.0}]

  # Find the worst drop at the lanes' pins and at the top's cells
  set stream [open $out/ir_$net.csv]
  gets $stream header
  set lane_worst 0.0
  set lane_place ""
  set cell_worst 0.0
  set cell_place ""
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string trim [lindex $fields 0]]
    set drop [expr {abs([lindex $fields end] - $level)}]
    if {[string match u_lane* $name]} {
      if {$drop > $lane_worst} {
        set lane_worst $drop
        set lane_place $line
      }
    } elseif {$drop > $cell_worst} {
      set cell_worst $drop
      set cell_place $line
    }
  }
  close $stream
  if {$lane_place eq "" || $cell_place eq ""} {
    error "ir_trial: the voltage file of $net lacks the lanes' pins or the top's cells"
  }
  foreach {kind worst place} [list lane $lane_worst $lane_place cell $cell_worst $cell_place] {
    set share [expr {100.0 * $worst / $supply_volts}]
    puts [format "ir_trial: %s worst drop at a %s pin %.2f mV, %.3f%% of supply (%s)" \
      $net $kind [expr {$worst * 1e3}] $share $place]
    puts $report [format "%s_%s_drop_mv %.3f" $net $kind [expr {$worst * 1e3}]]
    puts $report [format "%s_%s_drop_pct %.4f" $net $kind $share]
    if {$kind eq "lane" && $share > $share_limit} {
      set failed 1
    }
  }
}
close $report

# Judge the lane pins at 1.25 times peak against the top's share, which holds at peak
if {$failed} {
  error "ir_trial: the drop at the lane pins exceeds the top's share of $share_limit%"
}
puts "ir_trial: the drop at the lane pins is within the top's share of $share_limit%"
