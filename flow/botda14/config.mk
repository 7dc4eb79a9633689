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
