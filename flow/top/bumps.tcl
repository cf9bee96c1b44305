# Bump source points

# Bump map
# Bumps stand on the bump pitch over the whole block, centred on it, with VDD and VSS in a checkerboard. Each
# bump feeds the mesh through every M9 strap of its net under its pad, at points spaced along each strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d x %d bumps from (%.2f, %.2f) um" $columns $rows $first_x $first_y]

# Collect the M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Place source points under each pad
set out $reports
set bump_file [open $out/bumps.csv w]
puts $bump_file "net,x_um,y_um"
foreach net {VDD VSS} {
  set points($net) {}
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    puts $bump_file [format "%s,%.3f,%.3f" $net $x $y]
    set left [expr {round(($x - $bump_pad / 2) * $dbu)}]
    set right [expr {round(($x + $bump_pad / 2) * $dbu)}]
    set found 0
    foreach strap $straps($net) {
      lassign $strap x1 y1 x2 y2
      if {$x2 <= $left || $x1 >= $right} {
        continue
      }
      set centre [expr {($x1 + $x2) / 2.0 / $dbu}]
      set width [expr {double($x2 - $x1) / $dbu}]
      for {set step [expr {-$bump_pad / 2 + $bump_point_step / 2}]} {$step < $bump_pad / 2} \
        {set step [expr {$step + $bump_point_step}]} {
        set point_y [expr {$y + $step}]
        if {$point_y * $dbu > $y1 && $point_y * $dbu < $y2} {
          lappend points($net) [list $centre $point_y $width]
          incr found
        }
      }
    }
    if {!$found} {
      error [format "bumps: no M9 strap of %s under the bump at (%.2f, %.2f)" $net $x $y]
    }
  }
}
close $bump_file

# Write the sources for the flow's analysis and for sign-off
set toml [open $out/power_sources.toml w]
puts $toml "# Supply feed points at the bumps, written by the power grid stage"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set vsrc [open $out/sources_$net.vsrc w]
  set entries {}
  foreach point $points($net) {
    lassign $point x y width
    puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
    lappend entries [format "\[\"M9\", %.3f, %.3f\]" $x $y]
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $entries {, }]\]"
  puts "bumps: [llength $points($net)] source points for $net"
}
close $toml
