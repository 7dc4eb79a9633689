# ------------------------------------------------------------------------------
# power_grid.tcl : static drop and segment currents of a level
# ------------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
}

# Without a workload the timer's default activity sets the power, which
# stands in until sign-off's own run gives the drop at the workload.
if {[info exists ::env(ACTIVITY_FILE)] && $::env(ACTIVITY_FILE) ne ""} {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
}
report_power

set folder $::env(GRID_DIR)
file mkdir $folder
foreach net $::env(GRID_NETS) {
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv \
    -enable_em -em_outfile $folder/$net.current.csv
}
