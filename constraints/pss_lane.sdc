# Lane constraints

# Take the mode from sign-off or the flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist}} {
  error "pss_lane.sdc: unknown mode $mode"
}

set_units -time ps -capacitance fF

# Define the core clock
if {$mode eq "shift"} {
  set period 10000.0
} else {
  set period 909.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Double the derate on the macros, whose views are typical only
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Hold the test controls
# Functional and BIST modes hold the scan flops in their data path and the clock gates under their enables.
# Shift holds scan enable and opens the clock gates, and capture opens the gates with the scan mux on data.
switch $mode {
  func -
  mbist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# Select the BIST muxes
# In BIST mode every macro wrapper takes its inputs from the engine's registers beside it, so only those
# paths reach the macros there. The select is the wrapper's mode register, and its scan flop shows the
# value inverted on QN.
if {$mode eq "mbist"} {
  set_case_analysis 0 [get_pins -hierarchical {u_bbuf.u_mem*.mode_q*/QN u_lbuf.u_mem_*.mode_q*/QN}]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

# Part scan ports from data ports
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_in* [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}

# Budget the data ports
# Every lane port is registered inside the lane. The top's wire takes 60% of the period and the lane 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $top_share $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $top_share $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Budget the scan ports
# The lockup latch at a chain's entry closes and the one at its exit opens on the falling edge, so a scan
# port has half a period, which the top and the lane share 60% to 40%.
set scan_top_share [expr {0.3 * $period}]
set_input_delay {*}$outside -max $scan_top_share $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_top_share $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Cut the scan outputs outside shift
# The tester samples scan_out only while it shifts, and in the other modes nothing reads it, so the
# half-period path from the exit latch is false there.
if {$mode ne "shift"} {
  set_false_path -to $scan_outputs
}
