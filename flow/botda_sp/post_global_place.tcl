# ------------------------------------------------------------------------------
# post_global_place.tcl : scan stitching, split words joined, gates placed
# ------------------------------------------------------------------------------

source flow/botda13/scan_stitch.tcl
source flow/botda_sp/word_place.tcl
source flow/botda_115/gate_place.tcl
