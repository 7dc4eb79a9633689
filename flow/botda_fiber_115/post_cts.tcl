# ------------------------------------------------------------------------------
# post_cts.tcl : chain port buffers, read register skew, then the repair
# ------------------------------------------------------------------------------
# The buffers move once the tree is built, so that the tree is built on the
# same placement as without them. Their long internal nets are buffered
# again before the partition's own repair and legalization.

source flow/botda_fiber_115/port_buffers.tcl
estimate_parasitics -placement
repair_design_helper

# Read registers behind their SRAM, timed on the built tree
set ::clock_tree_built 1
read_sdc $::env(FIBER_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/botda_fiber_115/read_skew.tcl

source flow/botda_fiber/post_cts.tcl
