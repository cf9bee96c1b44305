# Placed lane with one planted fault

foreach lef $::env(DAMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(DAMAGE_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

proc first_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "damage: no instance of $pattern"
}

switch $::env(DAMAGE) {
  cell_in_channel {
    # Move a flop between the first two boundary macros
    set low [$block findInst u_bbuf.u_mem0.u_macro]
    set box [$low getBBox]
    set flop [first_inst $block SDFH*]
    $flop setLocation [expr {[$box xMax] + 1000}] [expr {[$box yMin] + 5400}]
  }
  macro_turned {
    # Turn one boundary macro so that its pins face away from its partner
    set macro [$block findInst u_bbuf.u_mem1.u_macro]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
  }
  pin_on_wrong_edge {
    # Move an input of the broadcast beat to the outer edge
    set port [$block findBTerm in_data\[0\]]
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set width [expr {[$box xMax] - [$box xMin]}]
    set x [$box xMin]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [[$db getTech] findLayer M5] $x 0 [expr {$x + $width}] $height
    $pin setPlacementStatus FIRM
  }
  broken_chain {
    # Cut the scan input of one flop inside a chain
    set count 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr count
        if {$count == 100} {
          [$inst findITerm SI] disconnect
          break
        }
      }
    }
  }
  no_exit_latch {
    # Drive scan_out[2] straight from the chain, without its lockup latch
    set latch [$block findInst scan_lockup_out_2]
    set chain [[$latch findITerm D] getNet]
    set port [$block findBTerm scan_out\[2\]]
    set out [$port getNet]
    odb::dbInst_destroy $latch
    $port disconnect
    $port connect $chain
    if {[llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  default {
    error "damage: unknown fault $::env(DAMAGE)"
  }
}

write_def $::env(DAMAGE_OUT)
puts "damage: wrote $::env(DAMAGE_OUT) with $::env(DAMAGE)"
