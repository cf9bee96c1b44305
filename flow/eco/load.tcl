# Release 1.1 ECO: the database of the routed ECO, from the DEF that the route stage spliced
# A DEF holds neither dont_touch nor the supply connection rules, so the spare cells and the beam ready taps get
# dont_touch again here, and the database the top grid's rules: without them the finish stage's fillers were
# joined to no supply.

proc flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flow: $name is not set"
  }
  return $::env($name)
}
foreach lef [flow_setting FLOW_LEFS] {
  read_lef $lef
}
read_def [flow_setting ECO_SPLICED_DEF]
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {([string match spare_* $name] && ![string match spare_*_tie_* $name]) || [string match eco_tap_* $name]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "eco_load: $held spare and tap cells kept by dont_touch"
write_db [flow_setting ECO_LOADED_DB]
