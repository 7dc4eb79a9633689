# ------------------------------------------------------------------------------
# post_floorplan.tcl : scan swap, then shared SRAM ties
# ------------------------------------------------------------------------------

source flow/botda_fiber/scan_swap.tcl
source flow/botda_115/tie_share.tcl
