# ------------------------------------------------------------------------------
# post_cts.tcl : chain port buffers at their pins, then the partition's repair
# ------------------------------------------------------------------------------
# The buffers move once the tree is built, so that the tree is built on the
# same placement as without them. Their long internal nets are buffered
# again before the partition's own repair and legalization.

source flow/botda_fiber_115/port_buffers.tcl
estimate_parasitics -placement
repair_design_helper

source flow/botda_fiber/post_cts.tcl
