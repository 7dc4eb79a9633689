# ------------------------------------------------------------------------------
# post_global_place.tcl : scan stitching, then the clock gates by their loads
# ------------------------------------------------------------------------------

source flow/botda13/scan_stitch.tcl
source flow/botda_115/gate_place.tcl
