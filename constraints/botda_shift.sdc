# -----------------------------------------------------------------------------
# botda_shift.sdc : top-level constraints, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

set period 40.0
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

# Scan shift is on, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode forces the clock gates on and bypasses the reset synchronizers,
# so the registers see rst_n directly and shift on every edge.
set_case_analysis 1 [get_ports test_mode]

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

# every data port gets a quarter of the shift period
set port_budget [expr {0.25 * $period}]
set data_inputs  [get_ports {adc* s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready scan_in*}]
set data_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast scan_out*}]
set_input_delay  {*}$outside -max $port_budget $data_inputs
set_input_delay  {*}$outside -min 0.0          $data_inputs
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0          $data_outputs

# =============================================================================
# Reset
# =============================================================================

# rst_n is asynchronous, and in test mode it drives every register's reset
# directly. Bound it to one functional period and drop the hold check,
# because the tester holds it still for several cycles around each shift.
set_max_delay -ignore_clock_latency 9.5238 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
