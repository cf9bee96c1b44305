# Placement parasitics for the flat timing test

# Write the netlist from the same database, so that its nets and the parasitics agree
read_db $::env(ESTIMATE_DB)
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
source $::env(ESTIMATE_PLATFORM)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
write_verilog $::env(ESTIMATE_OUT).v
puts "flat_estimate: wrote $::env(ESTIMATE_OUT).spef and .v"
