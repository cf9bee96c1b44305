# Hand-off session procedures

# Read a setting, and stop where it is not given
proc handoff_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: MISS $name is not set"
    exit 1
  }
  return $::env($name)
}

# Give a time in ps
proc handoff_ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# Write the worst slack of each side
proc handoff_worst {handle} {
  foreach side {max min} {
    puts $handle "worst $side [handoff_ps [sta::worst_slack_cmd $side]]"
  }
}

# Write the worst path to every endpoint
proc handoff_endpoints {handle} {
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts $handle [join [list endpoint $side [get_full_name [$end pin]] [handoff_ps [$end slack]] \
        [handoff_ps [$end data_arrival_time]]] \t]
    }
  }
}

# Write the worst path from every data input and to every output
# Clock inputs and inputs held by case analysis start no data path.
proc handoff_ports {handle} {
  set count 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      if {[llength $ends] == 0} {
        puts $handle [join [list port $side $name $direction none] \t]
        continue
      }

      # Keep the worst path of all groups
      # The paths come one per group, and a port can have several, such as a reset pin in shift, which reaches
      # both the flops' clears and an output.
      set end [lindex $ends 0]
      foreach other [lrange $ends 1 end] {
        if {[$other slack] < [$end slack]} {
          set end $other
        }
      }
      puts $handle [join [list port $side $name $direction [handoff_ps [$end slack]] \
        [handoff_ps [$end data_arrival_time]]] \t]
      incr count
    }
  }
  return $count
}
