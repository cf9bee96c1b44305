# Top timing scenes

# Add the fast corner and the shift mode to the functional mode at the slow corner
# Shift hold runs through the scan chains, which the functional case analysis switches off, so repair must see
# both modes. Capture and BIST time the functional paths under other case analysis.
set slow_libs [flow_setting FLOW_LIBS]
set fast_libs [flow_setting FLOW_FAST_LIBS]
foreach lib $fast_libs {
  read_liberty $lib
}

# Read the constraints once for each mode
# The first named mode takes the place of the one that the stage opened with.
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode [flow_setting FLOW_SDC]
}
set ::env(SIGNOFF_MODE) func
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_scene func_slow
