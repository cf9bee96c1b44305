# Stage set-up

proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}

source [flow_setting FLOW_SETTINGS]
set design [flow_setting FLOW_DESIGN]
set platform [flow_setting FLOW_PLATFORM]
set reports [flow_setting FLOW_REPORTS]
file mkdir $reports

# Read the design from synthesis, or the previous stage with its technology and cells
if {[info exists ::env(FLOW_IN)]} {
  read_db $::env(FLOW_IN)
} else {
  foreach lef [flow_setting FLOW_LEFS] {
    read_lef $lef
  }
}
foreach lib [flow_setting FLOW_LIBS] {
  read_liberty $lib
}
if {![info exists ::env(FLOW_IN)]} {
  read_verilog [flow_setting FLOW_NETLIST]
  link_design $design
}

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc [flow_setting FLOW_SDC]

# Set wire values, and the layers once the floorplan has tracks
source $platform/setRC.tcl
proc flow_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
  set_routing_layers -clock $::min_clock_layer-$::max_signal_layer
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  flow_layers
}

# Apply the tool's own settings
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}
