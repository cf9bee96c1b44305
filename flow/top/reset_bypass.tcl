# Reset bypass rebuild

# Rebuild each reset synchronizer's test bypass as a plain AND-OR
# Synthesis maps "test_mode ? pin : synchronizer" to an OA222 with the redundant term (pin | synchronizer),
# through which the raw reset pin still reaches every register behind the bypass while test_mode is held at
# 0. The AND-OR has the same function and keeps the pin off the core's logic in the functional modes.
set block [ord::get_db_block]
set db [ord::get_db]
set test_net [[$block findBTerm test_mode] getNet]

# Find the inverted test_mode among the inverters on it
set test_inverted {}
foreach term [$test_net getITerms] {
  set inst [$term getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    lappend test_inverted [[$inst findITerm Y] getNet]
  }
}

set rebuilt 0
foreach term [$test_net getITerms] {
  set mux [$term getInst]
  set master [[$mux getMaster] getName]
  if {![regexp {^OA222x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    continue
  }

  # Sort the three pairs: test_mode with the functional input, its inverse with the test input, and the rest
  set functional ""
  set test ""
  set spare {}
  foreach pair {{A1 A2} {B1 B2} {C1 C2}} {
    set nets [lmap pin $pair {[$mux findITerm $pin] getNet}]
    if {[lsearch -exact $nets $test_net] >= 0} {
      set functional [lindex $nets [expr {1 - [lsearch -exact $nets $test_net]}]]
    } elseif {[lsearch -exact $test_inverted [lindex $nets 0]] >= 0} {
      set test [lindex $nets 1]
    } elseif {[lsearch -exact $test_inverted [lindex $nets 1]] >= 0} {
      set test [lindex $nets 0]
    } else {
      set spare $nets
    }
  }
  if {$functional eq "" || $test eq "" || [lsort $spare] ne [lsort [list $functional $test]]} {
    error "reset bypass: [$mux getName] is an $master, but not a multiplexer on test_mode with its redundant term"
  }

  # Replace the OA222 under its own name
  set name [$mux getName]
  set output [[$mux findITerm Y] getNet]
  set inverse [lindex $test_inverted 0]
  odb::dbInst_destroy $mux
  set and_or [odb::dbInst_create $block [$db findMaster AO22x${drive}_$suffix] $name]
  foreach {pin net} [list A1 $test_net A2 $test B1 $inverse B2 $functional Y $output] {
    [$and_or findITerm $pin] connect $net
  }
  incr rebuilt
}
puts "reset bypass: $rebuilt test bypasses rebuilt without their redundant term"
