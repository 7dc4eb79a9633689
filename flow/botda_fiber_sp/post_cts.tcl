# ------------------------------------------------------------------------------
# post_cts.tcl : chain port buffers, read register skew, then the repair
# ------------------------------------------------------------------------------

# Clock pin padding
source flow/botda_fiber_sp/clock_pad.tcl

# Chain port buffers at their pins
# They move only once the tree is built, so that the tree sees the same
# placement as without them.
source flow/botda_fiber_115/port_buffers.tcl
estimate_parasitics -placement
repair_design_helper

# Read registers behind their bank, on the built tree
set ::clock_tree_built 1
read_sdc $::env(FIBER_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/botda_fiber_sp/read_skew.tcl

source flow/botda_fiber/post_cts.tcl
