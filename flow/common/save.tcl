# Stage results

# Write the database, and a DEF and netlist for the open tools
set stage_out [flow_setting FLOW_OUT]
write_db $stage_out.odb
write_def $stage_out.def
write_verilog $stage_out.v
puts "flow: wrote $stage_out.odb, .def and .v"
