# Port timing of the top or of its model

source flow/handoff/common.tcl
set role [handoff_setting HANDOFF_ROLE]

# Time the netlist with port delays that count from the clock ports, as a model's do
if {$role eq "netlist"} {
  source flow/handoff/open.tcl

  # Time the scan ports outside shift, as the model does
  if {$mode ne "shift"} {
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
  write_sdc -digits 6 $out.ports.sdc
} else {

  # Or time the model, as the one instance of a wrapper netlist
  set design [handoff_setting HANDOFF_DESIGN]
  set out [handoff_setting HANDOFF_OUT]
  read_liberty [handoff_setting HANDOFF_MODEL]
  read_verilog [handoff_setting HANDOFF_WRAPPER]
  link_design ${design}_check
  read_sdc [handoff_setting HANDOFF_PORT_SDC]
}

# Write the worst path of every port
set facts [open $out.$role.tsv w]
set paths [handoff_ports $facts]
puts $facts "end ok"
close $facts
puts "handoff: $paths port paths of the $role written to $out.$role.tsv"
