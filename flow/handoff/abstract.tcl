# Abstract of the finished top

source flow/handoff/common.tcl

read_db [handoff_setting HANDOFF_DB]
set out [handoff_setting HANDOFF_OUT]
set reserved_name [handoff_setting HANDOFF_RESERVED_LAYER]
file mkdir [file dirname $out]
set block [ord::get_db_block]
set reserved_layer [[ord::get_db_tech] findLayer $reserved_name]
set dbu [$block getDbUnitsPerMicron]

# Write the pins and a whole-die blockage on every layer in use
# The blockages are redrawn afterwards, so that the chip keeps its return bus tracks.
write_abstract_lef -bloat_occupied_layers $out.raw.lef

# Collect the return bus tracks that the floorplan kept free
set tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_layer} {
    lappend tracks [list [$box xMin] [$box xMax]]
  }
}
set tracks [lsort -integer -index 0 $tracks]
if {[llength $tracks] == 0} {
  puts "handoff: MISS no $reserved_name obstruction marks a return bus track"
  exit 1
}

# Find whether a span comes within a spacing of a track
set reach [$reserved_layer getSpacing]
proc near_track {low high} {
  global tracks reach
  set first 0
  set last [expr {[llength $tracks] - 1}]
  while {$first < $last} {
    set middle [expr {($first + $last) / 2}]
    if {[lindex $tracks $middle 1] + $reach <= $low} {
      set first [expr {$middle + 1}]
    } else {
      set last $middle
    }
  }
  lassign [lindex $tracks $first] track_low track_high
  return [expr {$track_low - $reach < $high && $low < $track_high + $reach}]
}

# Hold every shape of the top on that layer clear of the tracks
# Signal wires, vias and supply wires all count, since the chip routes on the tracks beside them.
proc via_spans {via x} {
  global reserved_layer
  set spans {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $reserved_layer} {
      lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $spans
}
set shapes 0
set clashes {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set spans {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend spans {*}[via_spans $via [lindex [$shape getViaXY] 0]]
      } elseif {[$shape getTechLayer] eq $reserved_layer} {
        lappend spans [list [$shape xMin] [$shape xMax]]
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        foreach via_box [$box getViaBoxes] {
          if {[$via_box getTechLayer] eq $reserved_layer} {
            lappend spans [list [$via_box xMin] [$via_box xMax]]
          }
        }
      } elseif {[$box getTechLayer] eq $reserved_layer} {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach span $spans {
    incr shapes
    if {[near_track {*}$span]} {
      lappend clashes "[$net getName] [lindex $span 0]"
    }
  }
}
if {[llength $clashes]} {
  puts "handoff: MISS [llength $clashes] $reserved_name shapes come within a spacing of a return bus track,\
    first [lindex $clashes 0]"
  exit 1
}

# Write the facts that the blockages are drawn from
set die [$block getDieArea]
set facts [open $out.facts.tsv w]
puts $facts [join [list dbu $dbu] \t]
puts $facts [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
puts $facts [join [list spacing $reserved_name $reach] \t]
foreach track $tracks {
  puts $facts [join [list track $reserved_name {*}$track] \t]
}
puts $facts "end ok"
close $facts
puts "handoff: [llength $tracks] return bus tracks on $reserved_name, $shapes shapes of the top clear of them,\
  wrote $out.raw.lef"
