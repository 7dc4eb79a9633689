# ------------------------------------------------------------------------------
# config.mk : layout settings of the top level, release 1.3
# ------------------------------------------------------------------------------
# Release 1.3 revises the top's own layout on release 1.2's partition: the
# partitions' scan chains take segments of the spine's flops, and the spine's
# clock tree is built shallower and matched to the partitions' latency. Every
# other setting is release 1.1's.

include flow/botda/config.mk

export WORK_HOME = build/botda13/layout

# ------------------------------------------------------------------------------
# Repeater rows
# ------------------------------------------------------------------------------
# Each partition chain now runs from its ports under the partition to a
# segment in the spine and back. The south strip gets rows for the runs'
# repeaters: spans of REPEATER_SPAN um at a pitch of REPEATER_PITCH um along
# the strip, besides the port rows under each partition's pins. A span is
# wider than the TopMetal1 strap pitch (50.16 um), so at least one strap
# crosses it and feeds its rails.
export TAPCELL_TCL    = flow/botda13/rows.tcl
export REPEATER_SPAN  = 60.48
export REPEATER_PITCH = 240.0

# ------------------------------------------------------------------------------
# Scan chains across levels
# ------------------------------------------------------------------------------
# The spine's stitch gives each partition chain a segment of spine flops ahead
# of its partition, ending in an active-low lockup latch on the spine's clock,
# so that every chain holds the mean length. The partitions' own chain lengths
# come from their chain record.
export POST_GLOBAL_PLACE_TCL = flow/botda13/scan_stitch.tcl
export SCAN_LOCKUP_CELL      = sg13g2_dllrq_1
export SCAN_LOCKUP_PREFIX    = scan_lockup_
export SCAN_SELECT_CELL      = sg13g2_mux2_1
export SCAN_SELECT_PREFIX    = scan_select_

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The spine has two taps on the H-tree's spine branch: one in the north band
# for the band's registers, and one dropped on TopMetal1 to the middle of the
# spine's body. Each tap's delay chain ends in a driver of one of the first
# sizes and starts with buffers of one of the second, whose count and size
# give steps of about 30 ps.
export SPINE_DELAY_SIZES = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
export SPINE_DELAY_FILL  = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_16
export SPINE_DELAY_MOST  = 4

# The antenna diode under the body tap's TopMetal1 drop
export HTREE_DIODE_CELL  = sg13g2_antennanp

# The partitions' mean register latency against their view (make's rule for
# this file times the partition alone)
export FIBER_CLOCK_REPORT = build/botda13/fiber_clock.txt

# The north band's spare groups keep release 1.1's stretch, and so the count
# and mix of the top's spares (20 in the spine and 7 in the band). Found from
# this top's own placement, the stretch is 1,800 um and holds 6 groups.
export SPARE_NORTH_STRETCH = 2240.32 4440.32

# The partition's chain record, release 1.2
export SCAN_PARTITION_CHAINS = build/eco/botda_fiber/scan_chains.txt

# ------------------------------------------------------------------------------
# Route ECO
# ------------------------------------------------------------------------------
# After routing, each delay chain's buffers are sized again from this list on
# extracted wires. A new set of sizes is kept only where it lands nearer the
# partitions by more than SPINE_TRIM_GAIN ns.
export SPINE_TRIM_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SPINE_TRIM_GAIN  = 0.005
