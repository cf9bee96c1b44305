# Lane floorplan and scan check

# Take the specification's targets
set utilization_target 53.0
set chain_max 440
set chain_spread 8

# Allow for the outline's snap to whole rows and sites, and for the channel's to the site grid
set utilization_tolerance 0.5
set channel_tolerance 0.2

set misses 0
proc figure {label value} {
  puts [format "check_floorplan: %-40s %s" $label $value]
}
proc miss {text} {
  incr ::misses
  puts "check_floorplan: MISS $text"
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: MISS $name is not set"
    exit 1
  }
  return $::env($name)
}

set scope [setting FLOOR_SCOPE]
if {$scope ni {floorplan placed}} {
  puts "check_floorplan: MISS unknown scope $scope"
  exit 1
}
source [setting FLOOR_SETTINGS]
foreach lef [setting FLOOR_LEFS] {
  read_lef $lef
}
read_def [setting FLOOR_DEF]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_floorplan: [setting FLOOR_DEF] as $scope"

# Check the outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ly [expr {[$die yMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
set centre_x [expr {($die_lx + $die_ux) / 2}]
figure "die um" [format "%.3f x %.3f" [expr {$die_ux - $die_lx}] [expr {$die_uy - $die_ly}]]

set used 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
figure "utilization %" [format %.2f $utilization]
if {abs($target_utilization * 100 - $utilization_target) > 1e-6} {
  miss "the flow aims at [expr {$target_utilization * 100}]% utilization, the specification at $utilization_target%"
}
if {$scope eq "floorplan" && abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization %.2f%% is not within %.1f of %.1f%%" $utilization $utilization_tolerance $utilization_target]
}

# Check the macro rows and orientation
# In R0 and MX a macro's pins are on its west edge, in MY and R180 on its east edge.
proc box_um {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}
proc pin_side {inst} {
  expr {[$inst getOrient] in {R0 MX} ? "west" : ([$inst getOrient] in {MY R180} ? "east" : "none")}
}
set boundary {}
set line {}
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {$name eq $boundary_macro} {
    lappend boundary $inst
  } elseif {$name eq $line_macro} {
    lappend line $inst
  } else {
    miss "unexpected macro [$inst getName] ($name)"
  }
}
figure "boundary macros" [llength $boundary]
figure "line-buffer macros" [llength $line]
if {[llength $boundary] != 8} {
  miss "[llength $boundary] boundary macros, expected 8"
}
if {[llength $line] != 2} {
  miss "[llength $line] line-buffer macros, expected 2"
}

set west 0
foreach inst $boundary {
  lassign [box_um $inst] lx ly ux uy
  if {abs($ly - $core_ly) > 0.01} {
    miss [format "%s stands at y %.3f, not on the outer edge of the core" [$inst getName] $ly]
  }
  if {$ux <= $centre_x} {
    incr west
  }
  if {[pin_side $inst] eq "none"} {
    miss "[$inst getName] is turned [$inst getOrient], with its pins off the channel"
  }
}
figure "boundary macros west of centre" $west
if {$west != 4} {
  miss "$west boundary macros stand west of the centre, expected 4"
}
foreach inst $line {
  lassign [box_um $inst] lx ly ux uy
  if {$core_uy - $uy > $line_buffer_drop + 8 * 0.27 + 0.01} {
    miss [format "%s stands %.2f um below the inner edge" [$inst getName] [expr {$core_uy - $uy}]]
  }
}
if {[llength $line] == 2} {
  lassign [box_um [lindex $line 0]] a_lx a_ly a_ux a_uy
  lassign [box_um [lindex $line 1]] b_lx b_ly b_ux b_uy
  set line_centre [expr {(min($a_lx, $b_lx) + max($a_ux, $b_ux)) / 2}]
  figure "line buffer off centre um" [format %.3f [expr {$line_centre - $centre_x}]]
  if {abs($line_centre - $centre_x) > 1.0} {
    miss "the line buffer is not at the centre of the lane"
  }
}

# Check that every macro's pin edge faces a partner across a channel
set channels {}
foreach inst [concat $boundary $line] {
  lassign [box_um $inst] lx ly ux uy
  if {[pin_side $inst] ne "east"} {
    continue
  }
  set partner ""
  foreach other [concat $boundary $line] {
    lassign [box_um $other] olx oly oux ouy
    if {$olx >= $ux && abs($oly - $ly) < 0.01 && ($partner eq "" || $olx < [lindex [box_um $partner] 0])} {
      set partner $other
    }
  }
  if {$partner eq "" || [pin_side $partner] ne "west"} {
    miss "the pins of [$inst getName] face no macro across a channel"
    continue
  }
  set width [expr {[lindex [box_um $partner] 0] - $ux}]
  if {abs($width - $pin_channel) > $channel_tolerance} {
    miss [format "the channel of %s is %.3f um wide, planned %.1f" [$inst getName] $width $pin_channel]
  }
  lappend channels [list $ux $ly [lindex [box_um $partner] 0] $uy]
}
foreach inst [concat $boundary $line] {
  if {[pin_side $inst] eq "west"} {
    set faced 0
    lassign [box_um $inst] lx ly ux uy
    foreach channel $channels {
      if {abs([lindex $channel 2] - $lx) < 0.01 && abs([lindex $channel 1] - $ly) < 0.01} {
        set faced 1
      }
    }
    if {!$faced} {
      miss "the pins of [$inst getName] face no macro across a channel"
    }
  }
}
figure "pin channels" [llength $channels]

# Check that no cell lies in a pin channel or on a macro
set in_channel 0
set on_macro 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [box_um $inst] lx ly ux uy
  foreach channel $channels {
    lassign $channel clx cly cux cuy
    if {$lx < $cux && $ux > $clx && $ly < $cuy && $uy > $cly} {
      incr in_channel
      if {$in_channel <= 5} {
        puts "check_floorplan: [$inst getName] lies in a pin channel"
      }
    }
  }
  foreach macro $macros {
    lassign [box_um $macro] mlx mly mux muy
    if {$lx < $mux && $ux > $mlx && $ly < $muy && $uy > $mly} {
      incr on_macro
    }
  }
}
figure "cells in pin channels" $in_channel
figure "cells on macros" $on_macro
if {$in_channel} {
  miss "$in_channel cells lie in the macro pin channels"
}
if {$on_macro} {
  miss "$on_macro cells lie on macros"
}

# Check the pin sides
proc edge_of {port} {
  set box ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set box $shape
    }
  }
  if {$box eq ""} {
    return none
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]
  set gaps [list [expr {$y - $::die_ly}] south [expr {$::die_uy - $y}] north \
    [expr {$x - $::die_lx}] west [expr {$::die_ux - $x}] east]
  set best [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  return $best
}
set wrong 0
set pin_layers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set edge [edge_of $port]
  if {[regexp {^(in_|clk$)} $name]} {
    set expected north
  } elseif {[regexp {^out_} $name]} {
    set expected south
  } else {
    set expected {west east}
  }
  if {$edge ni $expected} {
    incr wrong
    if {$wrong <= 5} {
      puts "check_floorplan: $name is on the $edge edge, expected $expected"
    }
  }
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      dict incr pin_layers [[$shape getTechLayer] getName]
    }
  }
}
figure "signal pins on the wrong edge" $wrong
if {$wrong} {
  miss "$wrong signal pins on the wrong edge"
}
set clock [$block findBTerm clk]
if {$clock ne "NULL"} {
  set box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
  set offset [expr {([$box xMin] + [$box xMax]) / 2 / $dbu - $centre_x}]
  figure "clock pin off centre um" [format %.3f $offset]
  if {abs($offset) > 1.0} {
    miss "the clock pin is not at the centre of the inner edge"
  }
}

# Check the routing layers
set limits [read [open [setting FLOOR_LIMITS]]]
if {![regexp {top_layer\s*=\s*"(M[0-9]+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(M[0-9]+)"} $limits -> top_supply_layer]} {
  puts "check_floorplan: MISS the limits file names no top layers"
  exit 1
}
proc level {layer} {
  string range $layer 1 end
}
figure "signal layers" "$min_signal_layer-$max_signal_layer"
figure "signal pin layers" [lsort [dict keys $pin_layers]]
if {[level $max_signal_layer] > [level $top_layer]} {
  miss "the flow routes up to $max_signal_layer, above $top_layer"
}
dict for {layer count} $pin_layers {
  if {[level $layer] > [level $top_layer]} {
    miss "$count signal pins on $layer, above $top_layer"
  }
}
set supply_layers {}
set wire_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        dict incr supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        set wire_top [expr {max($wire_top, [level [[$shape getTechLayer] getName]])}]
      }
    }
  }
}
figure "supply pin layers" [lsort [dict keys $supply_layers]]
figure "top supply wire layer" M$wire_top
if {[dict keys $supply_layers] ne [list $top_supply_layer]} {
  miss "supply pins are on [dict keys $supply_layers], not on $top_supply_layer alone"
}
if {$wire_top > [level $top_supply_layer]} {
  miss "supply wires reach M$wire_top, above $top_supply_layer"
}

# Trace the scan chains
if {$scope eq "placed"} {
  set package [read [open [setting FLOOR_PACKAGE]]]
  if {![regexp {LANE_SCAN_CHAINS\s*=\s*([0-9]+)} $package -> planned_chains]} {
    puts "check_floorplan: MISS the package gives no LANE_SCAN_CHAINS"
    exit 1
  }

  proc is_port {object} {
    string match *_p_odb__dbBTerm $object
  }

  # Find the sinks of a net, looking through buffers and inverters
  proc sinks {net} {
    set found {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found {*}[sinks [$out getNet]]
          }
        }
      } else {
        lappend found $pin
      }
    }
    foreach port [$net getBTerms] {
      lappend found $port
    }
    return $found
  }
  proc scan_sink {net} {
    set found {}
    foreach sink [sinks $net] {
      if {[is_port $sink]} {
        if {[string match scan_out* [$sink getName]]} {
          lappend found $sink
        }
        continue
      }
      set master [[$sink getInst] getMaster]
      set pin [[$sink getMTerm] getName]
      if {($pin eq "SI" && [string match SDFH* [$master getName]]) ||
          ($pin eq "D" && [$master getName] in [list $::lockup_entry_master $::lockup_exit_master])} {
        lappend found $sink
      }
    }
    return $found
  }

  set all_flops 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
      incr all_flops
    } elseif {[regexp {^(DFF|ASYNC)} $name]} {
      miss "[$inst getName] is a $name, not a scan flop"
    }
  }

  set lengths {}
  set chained 0
  set chain_index 0
  while {[set port [$block findBTerm scan_in\[$chain_index\]]] ne "NULL"} {
    set label "chain $chain_index"
    set net [$port getNet]
    set next [expr {$net eq "NULL" ? {} : [scan_sink $net]}]
    if {[llength $next] != 1 || [is_port $next] ||
        [[[$next getInst] getMaster] getName] ne $lockup_entry_master} {
      miss "$label does not start with a lockup latch"
      incr chain_index
      continue
    }
    set latch [$next getInst]
    set next [scan_sink [[$latch findITerm Q] getNet]]
    set length 0
    set ended ""
    while {1} {
      if {[llength $next] != 1} {
        miss "$label forks or breaks after $length flops"
        break
      }
      if {[is_port $next]} {
        miss "$label reaches [$next getName] without a lockup latch"
        break
      }
      set inst [$next getInst]
      if {[[$inst getMaster] getName] eq $lockup_exit_master} {
        set out [[$inst findITerm Q] getNet]
        set last [expr {$out eq "NULL" ? {} : [scan_sink $out]}]
        if {[llength $last] != 1 || ![is_port $last] ||
            [$last getName] ne "scan_out\[$chain_index\]"} {
          miss "$label does not end on scan_out\[$chain_index\]"
        } else {
          set ended ok
        }
        break
      }
      if {[[[$next getInst] getMaster] getName] eq $lockup_entry_master} {
        miss "$label meets an entry latch inside the chain"
        break
      }
      incr length
      if {$length > $all_flops} {
        miss "$label loops"
        break
      }
      set out [[$inst findITerm QN] getNet]
      set next [expr {$out eq "NULL" ? {} : [scan_sink $out]}]
    }
    lappend lengths $length
    incr chained $length
    figure "$label flops" "$length[expr {$ended eq "ok" ? "" : " (broken)"}]"
    incr chain_index
  }
  figure "scan chains" [llength $lengths]
  figure "scan flops, chained of all" "$chained of $all_flops"
  if {[llength $lengths] != $planned_chains} {
    miss "[llength $lengths] chains, the package plans $planned_chains"
  }
  if {$chained != $all_flops} {
    miss "[expr {$all_flops - $chained}] scan flops are on no chain"
  }
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    figure "longest and shortest chain" "$longest $shortest"
    if {$longest > $chain_max} {
      miss "a chain holds $longest flops, over $chain_max"
    }
    if {$longest - $shortest > $chain_spread} {
      miss "chains differ by [expr {$longest - $shortest}] flops, over $chain_spread"
    }
  }
}

if {$misses} {
  puts "check_floorplan: FAIL, $misses misses"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
