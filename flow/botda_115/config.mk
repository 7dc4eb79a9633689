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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Only the two 33 um channels beside the north SRAM carry vertical wire
# between the spine's body and the north band, since the SRAM blocks Metal2
# and Metal4. At release 1.3's density of 0.68 the grade's timing pulled
# 3,780 cells into the band's stretch (3,392 in release 1.3), and the global
# route overflowed in the channels. A denser target keeps more of the
# spine's logic in its body.
export PLACE_DENSITY = 0.72
