# ------------------------------------------------------------------------------
# config.mk : layout settings of the top level, release 1.4
# ------------------------------------------------------------------------------
# Release 1.3's top settings on release 1.4's partition, in a folder of its
# own.

include flow/botda13/config.mk

export WORK_HOME           = build/botda14/botda/layout
export SYNTH_NETLIST_FILES = build/botda14/botda/synth.v

# The partition's mean register latency against its view, and its chain
# record
export FIBER_CLOCK_REPORT    = build/botda14/botda/fiber_clock.txt
export SCAN_PARTITION_CHAINS = build/botda14/botda_fiber/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

# The partition laid out anew is clocked about 0.48 ns later than release
# 1.2's (1.743 against 1.259 ns mean at its registers), and four buffers at
# the band's tap left its registers 0.66 ns early.
export SPINE_DELAY_MOST = 12

# The route ECO tries every set of sizes on each chain, 4^12 sets for the
# band's chain of twelve. With two sizes the spine's seven took 4 minutes
# and the band's would take over two hours, so the chains keep their buf_16
# and the route ECO only checks them on extracted wires.
export SPINE_TRIM_SIZES = sg13g2_buf_16
