# Top-level constraints

# Mode, as set by sign-off or the flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist}} {
  error "pss_top.sdc: unknown mode $mode"
}

# Lane timing views that exist only at the typical corner get the macros' derate
if {[info exists ::PSS_LANE_TYPICAL_ONLY]} {
  set lane_typical_only $::PSS_LANE_TYPICAL_ONLY
} elseif {[info exists ::env(PSS_LANE_TYPICAL_ONLY)]} {
  set lane_typical_only $::env(PSS_LANE_TYPICAL_ONLY)
} else {
  set lane_typical_only 0
}

set_units -time ps -capacitance fF

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 909.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
set pclk_period 10000.0
create_clock -name pclk -period $pclk_period [get_ports pclk]

# TAP clock
set tck_period 40000.0
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Typical-only views
# The SRAM macros have a typical view only, so they carry twice the derate. They appear here only when the
# lanes are read flat.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}
if {$lane_typical_only} {
  set lane_cells [get_lib_cells */pss_lane]
  set_timing_derate -early 0.90 -cell_delay $lane_cells
  set_timing_derate -late 1.10 -cell_delay $lane_cells
}

# Test controls
# Functional and BIST modes hold the scan flops on their data inputs and the clock gates under their enables.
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

# BIST mux select
# In BIST mode every lane connects its macros to its engine, so only the engines' paths to the macros are
# timed there. The select is the lanes' bist_run input, driven by the MBIST controller.
if {$mode eq "mbist"} {
  set_case_analysis 1 [get_pins u_lane*/bist_run]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 250 [current_design]
set_max_fanout 24 [current_design]

source /opt/signoff/sdc.tcl

# Pixel link
set pixel_in [get_ports {pix_valid pix_data[*]}]
set pixel_out [get_ports pix_ready]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 410 $pixel_in
set_input_delay {*}$core_outside -min 0 $pixel_in
set_output_delay {*}$core_outside -max 410 $pixel_out
set_output_delay {*}$core_outside -min 0 $pixel_out

# Beam links
set beam_in [get_ports beam*_ready]
set beam_out [get_ports {beam*_valid beam*_data[*]}]
set_input_delay {*}$core_outside -max 365 $beam_in
set_input_delay {*}$core_outside -min 0 $beam_in
set_output_delay {*}$core_outside -max 365 $beam_out
set_output_delay {*}$core_outside -min 0 $beam_out

# Scan ports
# The tester drives them on the core clock. A lane chain meets its entry latch, which closes on the falling
# edge, and leaves through its exit latch, which opens on it, so the tester, the top's wire and the lane share
# half the shift period. The lane takes 20% of the period and leaves 30% outside it, of which the tester takes
# 20% and the top's wire 10%. Scan data moves only while shifting, and the lanes' timing views time their scan
# pins in every mode, so outside shift mode the scan ports are left out.
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set scan_share [expr {0.2 * $clk_period}]
set_input_delay {*}$core_outside -max $scan_share $scan_in
set_input_delay {*}$core_outside -min 0 $scan_in
set_output_delay {*}$core_outside -max $scan_share $scan_out
set_output_delay {*}$core_outside -min 0 $scan_out

# Core reset in test mode
# Scan controls the reset through the synchronizer's bypass while shifting, on the core clock with 40% of its
# period outside the block. At-speed capture holds both resets inactive, since only patterns at the shift clock
# drive them. In the functional and BIST modes the reset is asynchronous and is bounded below instead.
if {$mode eq "shift"} {
  set reset_share [expr {0.4 * $clk_period}]
  set_input_delay {*}$core_outside -max $reset_share [get_ports rst_n]
  set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
}
if {$mode eq "capture"} {
  set_case_analysis 1 [get_ports {rst_n presetn}] ;# resets held inactive during at-speed capture
}
if {$mode ne "shift"} {
  set_false_path -from $scan_in ;# scan data is only shifted, at the shift clock, which shift mode times
  set_false_path -to $scan_out ;# scan data is only shifted, at the shift clock, which shift mode times
}

# APB
set apb_in [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_out [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set apb_outside [at_mean_arrival pclk]
set apb_share [expr {0.5 * $pclk_period}]
set_input_delay {*}$apb_outside -max $apb_share $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max $apb_share $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out
if {$mode eq "shift"} {
  set_input_delay {*}$apb_outside -max [expr {0.4 * $pclk_period}] [get_ports presetn]
  set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
}

# TAP
set tap_in [get_ports {tms tdi}]
set tap_out [get_ports {tdo tdo_en}]
set tap_outside [at_mean_arrival tck]
set tap_share [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_outside -max $tap_share $tap_in
set_input_delay {*}$tap_outside -min 0 $tap_in
set_output_delay {*}$tap_outside -max $tap_share $tap_out
set_output_delay {*}$tap_outside -min 0 $tap_out

# Asynchronous resets
# Each reset pin clears its synchronizer (the TAP's flops directly), which releases on its own clock, so the
# pin has no clock of its own. Its bound is one period of the clock that it resets. That also covers the
# assertion path through the flops' asynchronous clear to the gated handshake outputs, which keep their port
# budget within it. Hold does not apply. In shift the core and APB resets bypass their synchronizers and are
# timed above, and in capture they are held.
set async_resets [list trst_n $tck_period]
if {$mode in {func mbist}} {
  lappend async_resets rst_n $clk_period presetn $pclk_period
}
foreach {reset_name reset_bound} $async_resets {
  set_max_delay -ignore_clock_latency -from [get_ports $reset_name] $reset_bound ;# asynchronous reset pin, bounded to one period of its clock
  set_false_path -hold -from [get_ports $reset_name] ;# asynchronous reset pin, released through a synchronizer
}

# Core reset release at the gated handshake outputs
# The synchronizer releases the core reset on an edge at which the registers behind the gates of pix_ready and
# the beam valids still take their reset, so they hold 0 when the gates open, and the release reaches no port in
# that cycle. The assertion takes the asynchronous way from rst_n, which stays bounded above.
set released_ports [get_ports {pix_ready beam*_valid}]
set_false_path -from [get_cells {u_rst_core.stage2*}] -to $released_ports ;# reset release is masked at the gated outputs by registers still in reset

# Clock crossings
# The configuration snapshot, the status word, the TAP commands and the MBIST responses cross between the
# three asynchronous clocks by level handshakes through two-flop synchronizers. Each crossing is bounded to one
# core period, so that the data held with a request settles well before the two synchronizer cycles after
# which it is taken. Hold does not apply between asynchronous clocks.
set crossing_bound 909.0
foreach {launch capture} {pclk clk clk pclk tck clk clk tck} {
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $crossing_bound ;# asynchronous clocks, bounded handshake crossing
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture] ;# asynchronous clocks, no hold relation
}
