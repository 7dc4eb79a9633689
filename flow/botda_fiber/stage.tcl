# ------------------------------------------------------------------------------
# stage.tcl : one scripted stage between saved databases
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_INPUT) [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : "2_floorplan.sdc"}]

source $::env(STAGE_SCRIPT)

write_db $::env(RESULTS_DIR)/$::env(STAGE_OUTPUT)
