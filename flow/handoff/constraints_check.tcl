# Written constraints in a fresh session

source flow/handoff/open.tcl
read_spef $spef

# Time the block with the written constraints alone
set facts [open $out.check.tsv w]
handoff_worst $facts
handoff_endpoints $facts
set ports [handoff_ports $facts]
puts $facts "end ok"
close $facts
puts "handoff: $design $mode at $corner read [file tail [handoff_setting HANDOFF_SDC]] alone, $ports port paths"
