# ------------------------------------------------------------------------------
# fiber_config.mk : layout settings of the fiber partition, release 1.4
# ------------------------------------------------------------------------------
# Release 1.1's partition settings on the RTL with the sample format, in a
# folder of its own. Its outline, pins and pin order are release 1.2's (the
# sign-off configuration freezes them).

include flow/botda_fiber/config.mk

export WORK_HOME           = build/botda14/botda_fiber/layout
export SYNTH_NETLIST_FILES = build/botda14/botda_fiber/synth.v
