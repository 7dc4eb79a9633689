# ------------------------------------------------------------------------------
# botda_sp.sdc : top constraints of the single-port derivative
# ------------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE. Without it the layout times the functional clock
# with scan_en and test_mode left free, so that hold repair also covers the
# shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
set functional_period 9.5238
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period $functional_period
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# Extraction takes up to 0.06 ns off the estimated hold at the result SRAMs'
# inputs, so the layout repairs them 0.05 ns further than the rest.
if {$mode eq "layout"} {
  set_clock_uncertainty -hold 0.10 [get_pins */A_CLK]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Functional operation holds both test inputs low.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift: chains selected, clock gates open, reset synchronizers bypassed
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Setup from scan_en and test_mode is not checked in the layout. Sign-off
# holds both still by case analysis, and their setup to the far partitions
# would have to fit the top's wiring into the partitions' quarter-period
# budget.
if {$mode eq "layout"} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Electrical
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set adc_inputs     [get_ports {adc*}]
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set test_inputs    [get_ports {scan_in* scan_en test_mode}]
set test_outputs   [get_ports {scan_out*}]
set quarter        [expr {0.25 * $period}]

if {$mode eq "shift"} {
  # Every data port, a quarter of the shift period
  set_input_delay  {*}$outside -max $quarter [concat $adc_inputs $stream_inputs $test_inputs]
  set_input_delay  {*}$outside -min 0.0      [concat $adc_inputs $stream_inputs $test_inputs]
  set_output_delay {*}$outside -max $quarter [concat $stream_outputs $test_outputs]
  set_output_delay {*}$outside -min 0.0      [concat $stream_outputs $test_outputs]
} else {
  # ADC capture, south edge
  set_input_delay {*}$outside -max 3.8 $adc_inputs
  set_input_delay {*}$outside -min 0.0 $adc_inputs

  # Packet streams, north edge
  set_input_delay  {*}$outside -max 4.8 $stream_inputs
  set_input_delay  {*}$outside -min 0.0 $stream_inputs
  set_output_delay {*}$outside -max 4.8 $stream_outputs
  set_output_delay {*}$outside -min 0.0 $stream_outputs

  # Scan and test ports
  set_input_delay  {*}$outside -max $quarter $test_inputs
  set_input_delay  {*}$outside -min 0.0      $test_inputs
  set_output_delay {*}$outside -max $quarter $test_outputs
  set_output_delay {*}$outside -min 0.0      $test_outputs
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous. Its paths to the release synchronizers, and in test
# mode to every register, are bounded by one functional period with no hold
# check, because a synchronizer takes a release at any phase and the tester
# holds rst_n still around each shift.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $functional_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
