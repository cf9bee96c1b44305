# Block synthesis

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting THREADS]

# Read the slow corner, macros last since the first file sets the units
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
  read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# Keep every register under its source name and polarity
# Sign-off's RTL checks and the equivalence check pair registers by name, so none may be merged or
# dropped even where it equals another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set_reset_inputs [setting SYNTH_RESET]
read_rtl -top $top {*}[setting SYNTH_RTL]

# Constrain with the real clock of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Build, keeping the stages for the equivalence check
synthesize -effort high -stages $out/stages

# Report and write
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/synth_checks.txt
write_netlist $out/$top.v
puts "synth.tcl: wrote $out/$top.v"
