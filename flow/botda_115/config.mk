# ------------------------------------------------------------------------------
# config.mk : layout settings of the top level, 115 MHz grade
# ------------------------------------------------------------------------------
# The grade lays out the top as release 1.3 does (scan segments ahead of the
# partition chains, the spine's clock matched to the partitions'), on the
# grade's spine RTL and partition views at 8.6957 ns, in a folder of its own.
# Every other setting is release 1.3's.

include flow/botda13/config.mk

export WORK_HOME           = build/g115/botda/layout
export SDC_FILE            = constraints/botda_115.sdc
export TOP_CONSTRAINTS     = constraints/botda_115.sdc
export SYNTH_NETLIST_FILES = build/g115/botda/synth.v

# The grade partition's mean register latency against its view, and its
# chain record
export FIBER_CLOCK_REPORT    = build/g115/botda/fiber_clock.txt
export SCAN_PARTITION_CHAINS = build/g115/botda_fiber/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

# Neighbouring SRAM pins tied to one level share a tie cell, as in the
# partition.
export POST_FLOORPLAN_TCL = flow/botda_115/post_floorplan.tcl
export TIE_SHARE_FANOUT   = 8
export TIE_SHARE_SPAN     = 50

# The small clock gates (the packet buffer's words and the weight registers)
# move to their registers after scan stitching.
export POST_GLOBAL_PLACE_TCL = flow/botda_115/post_global_place.tcl
export GATE_PLACE_LOADS      = 16
export CTS_GATE_LEAF_LOADS   = 8
export CTS_GATE_LEAF_BUFFER  = sg13g2_buf_4

# The grade's partition is clocked about 0.4 ns later than release 2.0's, and
# four buffers at the band's tap left its registers 0.30 ns early.
export SPINE_DELAY_MOST = 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Only the two 33 um channels beside the north SRAM carry vertical wire
# between the spine's body and the north band, since the SRAM blocks Metal2
# and Metal4. Release 2.0 took 0.72, where 0.68 had overflowed them. With
# release 2.1's smaller spine, global routes at 0.72, 0.76 and 0.80 left
# 271, 284 and 184 gcells over capacity in the channels (977, 880 and 650
# tracks), 2,307, 2,206 and 2,055 cells in the band, and setup slack of
# +0.23, +0.35 and +0.54 ns. The densest keeps the most logic in the body.
export PLACE_DENSITY = 0.80
