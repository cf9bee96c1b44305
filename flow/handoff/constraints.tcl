# Constraints of one mode and corner as plain values

source flow/handoff/open.tcl
set_propagated_clock [all_clocks]
read_spef $spef

# Write the constraints as the timer holds them
write_sdc -digits 6 $out.raw.sdc
set raw [open $out.raw.sdc]
set text [read $raw]
close $raw
set facts [open $out.facts.tsv w]

# Measure the clock arrival at every reference register
# An input's delay counts from the register's late arrival for setup and its early one for hold.
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
foreach reference $references {
  regexp {\{([^\}]+)\}} $reference -> name
  with_output_to_variable lines {report_arrival -digits 6 [get_pins $name]}
  set found 0
  foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $lines] {
    puts $facts [join [list reference $name $clock $early $late] \t]
    incr found
  }
  if {!$found} {
    puts "handoff: MISS no rising clock arrival at $name"
    exit 1
  }
}

# Measure the capture offset of every output's worst path
# An output delay counts from the reference register's arrival, less the reconvergence credit that its worst
# path gets from the clock tree it shares with that register.
foreach port [all_outputs] {
  foreach side {max min} {
    set end [lindex [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq "" || ![$end is_output_delay]} {
      continue
    }
    puts $facts [join [list offset [get_full_name $port] $side [handoff_ps [$end target_clk_delay]] \
      [handoff_ps [$end check_crpr]]] \t]
  }
}

# Time the block with the constraints as written
handoff_worst $facts
handoff_endpoints $facts
set ports [handoff_ports $facts]
puts $facts "end ok"
close $facts
puts "handoff: $design $mode at $corner: [llength $references] reference registers, $ports port paths,\
  wrote $out.raw.sdc"
