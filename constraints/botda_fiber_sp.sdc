# ------------------------------------------------------------------------------
# botda_fiber_sp.sdc : single-port fiber partition constraints, all modes
# ------------------------------------------------------------------------------

# Sign-off sets SIGNOFF_MODE. Without it the layout times the functional
# clock with scan_en and test_mode left free, so that hold repair covers the
# shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 9.5238
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# Shift mode, chains selected and clock gates open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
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
# Every budget counts from the mean clock arrival at the partition's
# registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ADC bus, south edge
# The top takes 3.8 ns and its wiring to these pins 0.7 ns. The negative
# minimum leaves 0.3 ns of hold for branch variation and tap spread, which
# delay cells at the pin registers take up.
set adc_inputs [get_ports {adc_sample[*] adc_trigger}]

set_input_delay {*}$outside -max  4.50 $adc_inputs
set_input_delay {*}$outside -min -0.30 $adc_inputs

# Chain, inner and outer edges
set chain_inputs [get_ports {
  ichn_up_credit ichn_dn_data[*] ichn_dn_valid
  ochn_up_data[*] ochn_up_valid ochn_dn_credit
}]
set chain_outputs [get_ports {
  ichn_up_data[*] ichn_up_valid ichn_dn_credit
  ochn_up_credit ochn_dn_data[*] ochn_dn_valid
}]

# A hop between two partitions needs 0.35 ns of hold, since their clock
# branches share only the root. The sender holds its output 0.25 ns past its
# clock and the receiver takes data 0.10 ns early. At 9.5238 ns the 4.85 ns
# maxima leave each side 4.37 ns for its own pin paths.
set_input_delay  {*}$outside -max  4.85 $chain_inputs
set_input_delay  {*}$outside -min -0.10 $chain_inputs
set_output_delay {*}$outside -max  4.85 $chain_outputs
set_output_delay {*}$outside -min -0.25 $chain_outputs

# Strap, scan and test ports, a quarter of the mode's period
set quarter [expr {0.25 * $period}]
set quiet_inputs [get_ports {fiber_id[*] scan_in[*] scan_en test_mode}]

set_input_delay  {*}$outside -max $quarter $quiet_inputs
set_input_delay  {*}$outside -min 0.0      $quiet_inputs
set_output_delay {*}$outside -max $quarter [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0      [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# rst_n is asynchronous. Its paths to the synchronizer, and in test mode to
# every register, are held to one functional period with no hold check.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 9.5238 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
