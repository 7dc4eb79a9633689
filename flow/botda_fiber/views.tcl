# ------------------------------------------------------------------------------
# views.tcl : block abstract and one corner's timing view
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner a session, since with several loaded every view takes the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)

# Parasitics at the corner's capacitance
# The final extraction is nominal. Sign-off reads the slow corner at 12% more
# capacitance and the fast one at 12% less.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set in [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $in]
close $in
set spef $folder/${design}_$corner.spef
set out [open $spef w]
puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $out
read_spef $spef

# Constraints without driving cells
# A driving cell on the clock port would add its delay to every arc of the
# model, which hides hold at the top.
set ::clock_tree_built 1
read_sdc $::env(VIEW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The loads that the constraints set are timed only once the SPEF is read
# again.
read_spef $spef
set_clock_latency -source 0 [all_clocks]

# Views
write_timing_model -library_name ${design}_$corner $folder/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
file delete $spef
