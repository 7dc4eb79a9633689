# ------------------------------------------------------------------------------
# config.mk : layout settings of the top level
# ------------------------------------------------------------------------------

export DESIGN_NAME         = botda
export PLATFORM            = ihp-sg13g2
export DESIGN_DIR          = flow/botda
export WORK_HOME           = build/botda/layout
export SDC_FILE            = constraints/botda.sdc
export TOP_CONSTRAINTS     = constraints/botda.sdc
export SYNTH_NETLIST_FILES = build/botda/synth.v

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The partition's views come from its own flow once it has written them, and
# from the early abstract of its placed layout until then.
PARTITION_VIEWS ?= $(if $(wildcard build/botda_fiber/botda_fiber.lef),build/botda_fiber,build/botda/partition_views)

SRAM_NAME = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS        = $(SRAM_DIR)/lef/$(SRAM_NAME).lef \
                                $(PARTITION_VIEWS)/botda_fiber.lef
export ADDITIONAL_SLOW_LIBS   = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                                $(PARTITION_VIEWS)/botda_fiber_slow.lib
export ADDITIONAL_FAST_LIBS   = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
                                $(PARTITION_VIEWS)/botda_fiber_fast.lib
export ADDITIONAL_TYP_LIBS    = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
                                $(PARTITION_VIEWS)/botda_fiber_typ.lib
export ADDITIONAL_GDS         = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export LOAD_ADDITIONAL_FILES  = 0

export CORNERS = slow fast

export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# outline.tcl sets the strip from the partition's outline and these widths,
# rounded to whole sites and rows. The areas below are those of the frozen
# partition (1,450.08 um by 1,202.04 um).
#
# The macros stand STRIP_SOUTH_ROWS rows above the core's south edge. Below
# each partition's ADC and scan pins these rows hold the port buffers and
# their hold and repair cells. The top row is lost to the macro halo, and
# three rows in all were too few, so hold cells spilled into the spine.
export DIE_AREA  = 0 0 6851.04 1360.80
export CORE_AREA = 40.32 41.58 6810.72 1319.22

export STRIP_MARGIN     = 40.0
export STRIP_NORTH      = 100.0
export STRIP_SOUTH_ROWS = 4
export SPINE_WIDTH      = 850.0
export FIBER_CHANNEL    = 40.0
export SPINE_CLEARANCE  = 20.0
export SRAM_PIN_KEEPOUT = 12.0

# The spine's flops take the partition's scan swap. Tracks are the
# partition's, so the pins of both levels share a grid.
export PRE_FLOORPLAN_TCL  = flow/botda/outline.tcl
export FOOTPRINT_TCL      = flow/botda/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/botda_fiber/scan_swap.tcl
export MAKE_TRACKS        = flow/botda_fiber/tracks.tcl
export FASTROUTE_TCL      = flow/botda/fastroute.tcl
export TAPCELL_TCL        = flow/botda/rows.tcl
export PDN_TCL            = flow/botda/pdn.tcl
export POST_PDN_TCL       = flow/botda/supply_pins.tcl

export MACRO_PLACE_HALO   = 20 1
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The spine's cells fill about 58% of its rows. A lower density spreads them
# along the north band, which is kept for the clock trunk and stream logic.
export PLACE_DENSITY         = 0.68
export PRE_GLOBAL_PLACE_TCL  = flow/botda/ports.tcl
export POST_GLOBAL_PLACE_TCL = flow/botda/scan_stitch.tcl

# Spare groups stand in the spine and in the stretch of the north band that
# holds the top's logic and long wires, as in the partition.
export SPARE_PREFIX    = spare_
export SPARE_REACH     = 200
export SPARE_REGIONS   = spine north
export SPARE_PARTITION = botda_fiber

export RESET_TREE_FANOUT = 8
export RESET_TREE_PREFIX = reset_tree_

# The spine's own chains, between the partitions' in the port numbering
export SPINE_SCAN_BITS = 8 9 10 11

# Nets between the spine's body and the north band run round the north SRAM
# through the channels at its sides, and come out of detailed routing longer
# than the global route planned (a weak gate's slew rose from under 0.7 ns to
# 1.03 ns). Repairs keep 40% of the slew limit in hand.
export SLEW_MARGIN = 40
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The H-tree step places the trunk and its taps. The tree builder then grows
# a tree below each tap, with leaf clusters of 8 sinks for Liberty's fanout
# limit. A cluster spans 60 um at most, so that none reaches across the north
# SRAM (190 um), whose sides are the only way from the spine to the band.
# CTS_ARGS replaces the cluster settings, so it repeats them, and
# CTS_TOOL_ARGS adds the tool's own. A buffer distance is not given: at 160
# um the spine's tree grew 26 levels and 3.3 ns deep.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_TOOL_ARGS)

# Buffers between the spine's tap and its tree bring the spine's registers to
# the partitions' latency. A step is about 0.1 ns at the slow corner.
export SPINE_DELAY_CELL = sg13g2_buf_4
export SPINE_DELAY_STEP = 0.10
export SPINE_DELAY_MOST = 12

# Hold is repaired at both corners, 0.15 ns past the limit. The SRAM inputs
# get 0.05 ns more from the constraints. A margin of 0.2 ns everywhere gave
# every chain hop of the shift paths a buffer (4,600 of them).
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.15

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The H-tree's nets are drawn on TopMetal1 and TopMetal2 and keep their wires
# through routing.
export TRUNK_NETS = clk_trunk clk_branch_west_out clk_branch_east_out clk_branch_spine_out

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/botda/pre_global_route.tcl

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
# Decap cells break Metal1 spacing (M1.b) in this kit, so the rows get plain
# fill, placed before detailed routing.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL  = flow/botda/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/botda/post_detail_route.tcl

# Antenna repair to 15% below the limit, as in the partition
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ANTENNA_MARGIN               = 15
export ANTENNA_ROUNDS               = 3

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The partitions' cells come from the partition's own GDS, which holds its
# sum SRAMs too.
PARTITION_GDS ?= build/botda_fiber/final.gds

export ADDITIONAL_GDS += $(PARTITION_GDS)
