# ------------------------------------------------------------------------------
# fiber_config.mk : layout settings of the fiber partition, release 1.4
# ------------------------------------------------------------------------------
# Release 1.1's partition settings on the RTL with the sample format, in a
# folder of its own. Its outline, pins and pin order are release 1.2's (the
# sign-off configuration freezes them).

include flow/botda_fiber/config.mk

export WORK_HOME           = build/botda14/botda_fiber/layout
export SYNTH_NETLIST_FILES = build/botda14/botda_fiber/synth.v

# The repair after the tree left the reset synchronizer on the reset pin, so
# the hook puts a buffer back between them.
export POST_CTS_TCL = flow/botda14/post_cts.tcl
