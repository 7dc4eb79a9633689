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
