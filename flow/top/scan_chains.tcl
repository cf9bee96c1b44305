# Scan chain definitions of the block

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
source $::env(FLOW_SETTINGS)
set out_file $::env(SCAN_OUT)
set faults {}

# Read the chain counts from the package
set package_file [open $scan_package]
set package_text [read $package_file]
close $package_file
foreach name {LANES LANE_SCAN_CHAINS TOP_SCAN_CHAINS} {
  if {![regexp "localparam int $name\\s*=\\s*(\[0-9\]+)\\s*;" $package_text -> value]} {
    error "scan: $scan_package has no $name"
  }
  set package($name) $value
}
set lane_chains $package(LANE_SCAN_CHAINS)
set first_top [expr {$package(LANES) * $lane_chains}]
set chain_total [expr {$first_top + $package(TOP_SCAN_CHAINS)}]

# Read the lane's own chains, with each element from its scan_in pin to its scan_out pin
set lane_file [open $::env(SCAN_LANE_REPORT)]
set chain -1
foreach line [split [read $lane_file] \n] {
  if {[regexp {^chain ([0-9]+): scan_in\[[0-9]+\] (\S+) ([0-9]+) flops (\S+) scan_out} $line -> chain entry count exit]} {
    set lane_chain($chain) [list [list $entry lockup_high]]
    set lane_count($chain) $count
    set lane_exit($chain) $exit
  } elseif {$chain >= 0 && [regexp {^  (\S+)$} $line -> flop]} {
    lappend lane_chain($chain) [list $flop flop]
  }
}
close $lane_file
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  if {![info exists lane_chain($chain)] || [llength $lane_chain($chain)] != $lane_count($chain) + 1} {
    error "scan: the lane report $::env(SCAN_LANE_REPORT) has no complete chain $chain"
  }
  lappend lane_chain($chain) [list $lane_exit($chain) lockup_low]
}

# Find the clock port behind a clock pin, through the tree
proc clock_root {term} {
  set net [$term getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Follow a scan net through buffers and inverters to the next element of its chain
# Returns {kind object inverted}, where kind is flop, lockup, lane or port.
proc next_element {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match scan_out* [$port getName]]} {
        lappend found [list port $port $inverted]
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list lane $term $inverted]
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
        lappend found [list lockup $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

proc fault {text} {
  global faults
  lappend faults $text
  puts "scan: $text"
}

# Trace every chain of the block from its scan input
set report [open $out_file w]
puts $report "# Scan chains of pss_top, traced from the layout"
puts $report "# Shift with test_mode and scan_en at 1 on the clocks named. Each element is listed from scan_in to"
puts $report "# scan_out with the polarity of its data against scan_in: every scan flop drives the next one from its"
puts $report "# inverting output, lockup latches and lanes' pins keep the polarity."
puts $report "chains $chain_total"
set longest 0
for {set chain 0} {$chain < $chain_total} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    fault "chain $chain has no connected scan_in\[$chain\]"
    continue
  }
  set elements {}
  set clocks {}
  set net [$in_port getNet]
  set inverted 0
  set previous_clock clk
  set previous_name scan_in\[$chain\]
  set flops 0
  set ended 0
  for {set step 0} {$step < 2000 && !$ended} {incr step} {
    set next [next_element $net]
    if {[llength $next] != 1} {
      fault "chain $chain: after $previous_name the scan path reaches [llength $next] elements, not one"
      break
    }
    lassign [lindex $next 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          fault "chain $chain ends on [$object getName]"
        }
        if {$previous_clock ne "clk"} {
          fault "chain $chain reaches its scan output on $previous_clock"
        }
        if {[string match *.stage1* $previous_name]} {
          fault "chain $chain ends on the synchronizer stage $previous_name"
        }
        set ended 1
      }
      lane {
        set lane [[$object getInst] getName]
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> lane_index
        if {$chain != [string range $lane end end] * $lane_chains + $lane_index} {
          fault "chain $chain enters $lane/[[$object getMTerm] getName]"
        }
        foreach item $lane_chain($lane_index) {
          lassign $item name lane_kind
          lappend elements [list $lane/$name $lane_kind clk $inverted]
          if {$lane_kind eq "flop"} {
            set inverted [expr {!$inverted}]
          }
        }
        set flops [expr {$flops + $lane_count($lane_index)}]
        set net [[[$object getInst] findITerm "scan_out\[$lane_index\]"] getNet]
        set previous_clock clk
        set previous_name $lane/scan_out\[$lane_index\]
      }
      lockup {
        set clock [clock_root [$object findITerm CLK]]
        if {$clock ne $previous_clock} {
          fault "chain $chain: lockup [$object getName] is clocked by $clock after a flop on $previous_clock"
        }
        lappend elements [list [$object getName] lockup_low $clock $inverted]
        set net [[$object findITerm Q] getNet]
        set previous_name [$object getName]
      }
      flop {
        set clock [clock_root [$object findITerm CLK]]
        if {$clock ne $previous_clock && ![string match scan_lockup_* $previous_name]} {
          fault "chain $chain changes from $previous_clock to $clock at [$object getName] without a lockup latch"
        }
        if {[string match *.stage1* $previous_name] &&
            [string map {.stage1 .stage2} [lindex [split $previous_name $] 0]] ne [lindex [split [$object getName] $] 0]} {
          fault "chain $chain leaves the synchronizer stage $previous_name for [$object getName]"
        }
        lappend elements [list [$object getName] flop $clock $inverted]
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
        set previous_clock $clock
        set previous_name [$object getName]
        incr flops
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      }
    }
  }
  if {!$ended} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$chain >= $first_top && $flops > $chain_max} {
    fault "chain $chain holds $flops flops, over the limit of $chain_max"
  }
  set longest [expr {max($longest, $flops)}]
  if {[llength $clocks] == 0} {
    set clocks clk
  }
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops clocks [join $clocks ,] output\
    [expr {$inverted ? "inverted" : "true"}]"
  foreach element $elements {
    lassign $element name kind clock polarity
    puts $report "  $name $kind $clock [expr {$polarity ? "-" : "+"}]"
  }
}
close $report
if {[llength $faults]} {
  error "scan: [llength $faults] faults in the chains, see above"
}
puts "scan: $chain_total chains traced, the longest $longest flops, written to $out_file"
