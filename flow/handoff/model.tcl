# Timing model of the top in one mode at one corner

source flow/handoff/open.tcl

# Time the scan ports outside shift too
# Shift times them in its own constraints. The other modes cut them, but the model writer would keep only the cut
# from scan_in and drop the one to scan_out, which names an end. So those models time the scan ports at the
# mode's clock, as the netlist session does, and the chip cuts them there as the block's constraints do.
if {$mode ne "shift"} {
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
}

# Cut the core reset's release from its stage register alone
# The model writer drops exceptions that name an end, which would put the masked release path onto the
# gated handshake outputs. The stage register must reach no other output, which is checked before the cut
# is moved.
set released [get_ports {pix_ready beam*_valid}]
set stage [get_cells {u_rst_core.stage2*}]
if {[llength [find_timing_paths -from $stage -to [all_outputs] -group_path_count 1000]]} {
  puts "handoff: MISS the release path of [get_full_name $stage] is timed before its exception is moved"
  exit 1
}
unset_path_exceptions -from $stage -to $released
set reached {}
foreach end [find_timing_paths -from $stage -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
  lappend reached [get_full_name [$end pin]]
}

# Leave the release uncut in shift and capture
# Test mode bypasses the synchronizer, so its stage register must reach no output at all there.
if {$mode in {shift capture}} {
  if {[llength $reached]} {
    puts "handoff: MISS the release path reaches [llength $reached] outputs in $mode, where the synchronizer\
      is bypassed"
    exit 1
  }
} else {
  set released_names [lmap port $released {get_full_name $port}]
  set others {}
  foreach name $reached {
    if {$name ni $released_names} {
      lappend others $name
    }
  }
  if {[llength $reached] == 0 || [llength $others]} {
    puts "handoff: MISS the release path reaches [llength $reached] outputs, of which [llength $others] not gated"
    exit 1
  }
  set_false_path -from $stage
}

# Write the model from the extracted wires of this corner
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $out.lib
puts "handoff: wrote $out.lib for $mode at $corner, with the release path cut at [llength $reached] gated outputs"
