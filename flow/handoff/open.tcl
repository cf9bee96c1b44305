# Hand-off timing session

source flow/handoff/common.tcl

# Read the final layout with one corner's libraries and its sign-off parasitics
set design [handoff_setting HANDOFF_DESIGN]
set corner [handoff_setting HANDOFF_CORNER]
set mode [handoff_setting HANDOFF_MODE]
set out [handoff_setting HANDOFF_OUT]
set spef [handoff_setting HANDOFF_SPEF]
file mkdir [file dirname $out]
read_db [handoff_setting HANDOFF_DB]
foreach lib [handoff_setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_spef $spef

# Stop on parasitics of another layout
# Sign-off extracts its own copy of the layout, so a layout that was rebuilt since leaves drivers without wires.
# An input port that drives nothing, such as an unused APB data bit, has no wire to extract and is not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers} $annotation \
        -> unannotated listed]} {
  puts "handoff: MISS the parasitic annotation of $spef cannot be read"
  exit 1
}
set names [regexp -all -inline {\S+} $listed]
if {[llength $names] != $unannotated} {
  puts "handoff: MISS [llength $names] unannotated drivers listed where $unannotated were counted"
  exit 1
}
set unloaded 0
set missing {}
foreach name $names {
  set port [get_ports -quiet $name]
  set driver [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  if {[llength $driver] == 0} {
    puts "handoff: MISS the unannotated driver $name is neither a port nor a pin"
    exit 1
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads {}
  if {[llength $net]} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                 [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads] == 0} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {$unloaded > 0} {
  puts "handoff: $unloaded drivers without loads have no wires to annotate"
}
if {[llength $missing] > 0} {
  puts "handoff: MISS [llength $missing] drivers have no parasitics in $spef, which belongs to another layout"
  exit 1
}

# Keep the sign-off installation out of a stand-alone session
# Any file under it, and the two procedures that place port budgets, stop the session.
if {[info exists ::env(HANDOFF_STANDALONE)] && $::env(HANDOFF_STANDALONE)} {
  rename source handoff_source
  proc source {args} {
    if {[string match /opt/signoff* [file normalize [lindex $args end]]]} {
      error "handoff: the constraints source [lindex $args end]"
    }
    uplevel 1 [list handoff_source {*}$args]
  }
  foreach procedure {at_mean_arrival mean_clock_arrival} {
    proc $procedure {args} "error {handoff: the constraints call $procedure}"
  }
}

# Constrain the mode after the tree, as sign-off does
# The parasitics are read again after the constraints, because a load set after an arrival was asked for is
# not seen until then.
set ::clock_tree_built [handoff_setting HANDOFF_TREE]
set ::SIGNOFF_MODE $mode
read_sdc [handoff_setting HANDOFF_SDC]
