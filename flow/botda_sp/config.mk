# ------------------------------------------------------------------------------
# config.mk : top layout settings, single-port derivative
# ------------------------------------------------------------------------------

# Release 2.1's top settings, with the derivative's own folder, constraints,
# partition views and the values below that follow from the narrower partition.
PARTITION_VIEWS ?= build/sp/botda/partition
PARTITION_GDS   ?= build/sp/botda_fiber/final.gds

include flow/botda_115/config.mk

export WORK_HOME           = build/sp/botda/layout
export SDC_FILE            = constraints/botda_sp.sdc
export TOP_CONSTRAINTS     = constraints/botda_sp.sdc
export SYNTH_NETLIST_FILES = build/sp/botda/synth.v

export FIBER_CLOCK_REPORT    = build/sp/botda/fiber_clock.txt
export SCAN_PARTITION_CHAINS = build/sp/botda_fiber/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# outline.tcl sizes the strip from the partition's LEF. For the 1,018.56 um
# by 1,202.04 um partition it gives 4 x 1,018.56 + 2 x 39.84 (channels)
# + 2 x 20.16 (spine clearances) + 850.08 (spine) + 2 x 40.32 (margins)
# = 5,124.96 um. The height is release 2.1's: 41.58 + 4 rows + 318 rows
# + 16 rows + 41.58 = 1,360.80 um.
export DIE_AREA  = 0 0 5124.96 1360.80
export CORE_AREA = 40.32 41.58 5084.64 1319.22

# Repeater spans keep release 2.1's pitch. Each partition's scan pins now sit
# near its outer edge, so fiber 0's runs to the spine's west half are still
# about 2.1 to 2.4 mm and fiber 1's about 1 mm, and a repeater every
# millimetre still needs one within 120 um of its ideal place.
export REPEATER_SPAN  = 60.48
export REPEATER_PITCH = 240.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The top keeps release 2.1's 27 groups. The spine's 850 by 818 um body
# still takes 20. The north band's stretch is found from where global
# placement put the top's logic, because release 2.1's fixed stretch
# (x 2,240.32 to 4,440.32) would end 1,450 um east of this strip's spine,
# over fiber 2. The south strip's repeater spans take the rest, as many as
# it takes to reach SPARE_GROUPS (4 north and 3 south in the first pass).
export SPARE_REGIONS       = spine north south
export SPARE_NORTH_STRETCH =
export SPARE_GROUPS        = 27

# spares.tcl, which the top's stage rule names, asks region_<name> for each
# region. The south region's procedure comes in through the flow's
# PLATFORM_TCL hook, which every session that loads a design sources.
export PLATFORM_TCL = flow/botda_sp/spare_regions.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The density is set by the two channels beside the spine's north SRAM, the
# only way for vertical wire between the spine's body and the north band.
# Global routes at 0.74, 0.80 and 0.85 left 198, 405 and 405 gcells over
# capacity there (727, 1,557 and 2,146 tracks), with 2,496, 2,173 and 1,224
# cells in the north band. This strip's band is 1,700 um shorter than
# release 2.1's, and the stream logic that a denser placement pulls into
# the body sends its port nets back up through the channels, so the trend
# runs the other way than in release 2.1. 0.74 is taken: every edge keeps
# free tracks, and setup at global route is +1.44 ns. With the split words
# joined (below), 0.74 leaves 326 gcells and 1,269 tracks over capacity in
# the channels, every edge still with free tracks, and detailed routing
# ends with no violation.
export PLACE_DENSITY = 0.74

# After scan stitching, a word gate's registers split across the band floor
# are joined before the gates move to their registers.
export POST_GLOBAL_PLACE_TCL = flow/botda_sp/post_global_place.tcl
