# ------------------------------------------------------------------------------
# post_detail_route.tcl : antenna repair with margin
# ------------------------------------------------------------------------------

source flow/botda_fiber/antenna_repair.tcl
