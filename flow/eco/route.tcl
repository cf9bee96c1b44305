# Release 1.1 ECO: route the changed nets in a scratch design whose other wires are held as special wiring
# The design comes from the DEF, since nets made special in a database read from .odb stop the router. The
# held wires are fixed shapes to the router, so it routes only the nets that have no wiring and leaves every
# other wire of the routed 1.0 top as it was.

proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}
source [flow_setting FLOW_SETTINGS]
set reports [flow_setting FLOW_REPORTS]
foreach lef [flow_setting FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_setting ECO_ROUTE_DEF]
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_routing_layers -clock $min_clock_layer-$max_signal_layer
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
  source $::env(FLOW_HOOK)
}

set block [ord::get_db_block]
set special 0
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    incr special
  } elseif {[$net getSigType] in {SIGNAL CLOCK}} {
    incr open
  }
}
puts "eco_route: $special special nets held, $open nets to route"

global_route -congestion_report_file $reports/route_congestion.rpt -congestion_iterations $route_congestion_rounds

# Route once
# Further calls in one session left the violations against held wires in a trial, so the route step frees the
# held nets at what is left and routes anew.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations
set violations [detailed_route_num_drvs]
puts "eco_route: $violations router violations"
set figures [open $reports/route_violations.txt w]
puts $figures "router violations: $violations"
close $figures
if {$violations > 0} {
  error "eco_route: the router leaves $violations violations against the held wires"
}
write_def [flow_setting ECO_ROUTED_DEF]
