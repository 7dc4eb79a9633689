# -----------------------------------------------------------------------------
# botda_func.sdc : top-level constraints, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

set period 9.5238
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# design rules
set_max_fanout 8 [current_design]

# =============================================================================
# Mode
# =============================================================================

# Scan shift is off in functional operation, so the scan muxes pass the data.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the clock gates follow their enables and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Drive and load
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# =============================================================================
# Ports
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ADC buses, capture block abutting the south edge
set adc_inputs [get_ports {adc*}]
set_input_delay {*}$outside -max 3.8 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# packet streams, north edge
set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$outside -max 4.8 $stream_inputs
set_input_delay  {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 4.8 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# scan chains, a quarter of the period
set scan_budget [expr {0.25 * $period}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in*}]
set_input_delay  {*}$outside -min 0.0          [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0          [get_ports {scan_out*}]

# =============================================================================
# Reset
# =============================================================================

# rst_n is asserted asynchronously and reaches only the two-flop release
# synchronizers. Bound its delay to one period and drop the hold check,
# because the synchronizers absorb a release at any phase.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
