# Lane timing scenes

# Read the constraints once for each mode
# The first named mode takes the place of the one that the stage opened with.
proc read_modes {} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode [flow_setting FLOW_SDC]
  }
  set ::env(SIGNOFF_MODE) func
}

# Propagate the clocks of every mode through the built tree
proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_scene func_slow
}

# Time the functional and shift modes at the slow and fast corners
# Shift mode adds the paths into the scan outputs, which the functional mode cuts. Capture and BIST
# paths are the functional ones under other case analysis.
set slow_libs [flow_setting FLOW_LIBS]
set fast_libs [concat [flow_setting FLOW_FAST_LIBS] [flow_setting FLOW_MACRO_LIBS]]
foreach lib [flow_setting FLOW_FAST_LIBS] {
  read_liberty $lib
}
read_modes
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_scene func_slow
