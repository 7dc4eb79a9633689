# ------------------------------------------------------------------------------
# partition_views.tcl : early partition abstract from its placed layout
# ------------------------------------------------------------------------------

# One corner a session, since a session with several corners writes the slow
# clock-to-output into every view.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

# The constraints lose their set_driving_cell lines, which would add the
# driver's delay on the clock port to every arc of the model.
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name botda_fiber_$corner $views/botda_fiber_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/botda_fiber.lef
}
