# ------------------------------------------------------------------------------
# config.mk : layout settings of the fiber partition, 115 MHz grade
# ------------------------------------------------------------------------------
# The 105 MHz partition's settings with the grade's constraints and build
# folder. Its outline, pins and pin order are release 1.2's (the grade's
# sign-off configuration freezes them), so that either grade drops into one
# floorplan.
# ------------------------------------------------------------------------------

export DESIGN_NAME         = botda_fiber
export PLATFORM            = ihp-sg13g2
export DESIGN_DIR          = flow/botda_fiber
export WORK_HOME           = build/g115/botda_fiber/layout
export SDC_FILE            = constraints/botda_fiber_115.sdc
export FIBER_CONSTRAINTS   = constraints/botda_fiber_115.sdc
export SYNTH_NETLIST_FILES = build/g115/botda_fiber/synth.v

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS       = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS   = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_GDS        = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export LOAD_ADDITIONAL_FILES = 0

export CORNERS = slow fast

# Scan flops stay usable, since the scan swap needs them after synthesis.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Two rows of SRAMs on the north and south edges with a 79 um gap in each row,
# and the logic in the band between them. The outline is a whole number of
# sites and rows, so that the core fills the die and the SRAMs lie flush with
# its edges. The frozen RTL's routed cell area of 355,508 um2 at 52% of the
# core less the SRAMs gives 1,200.17 um, rounded up to 318 rows.
export DIE_AREA  = 0 0 1450.08 1202.04
export CORE_AREA = 0 0 1450.08 1202.04

export PRE_FLOORPLAN_TCL  = flow/botda_fiber/outline.tcl
export FOOTPRINT_TCL      = flow/botda_fiber/floorplan.tcl
export MAKE_TRACKS        = flow/botda_fiber/tracks.tcl
export FASTROUTE_TCL      = flow/botda_fiber/fastroute.tcl
export TAPCELL_TCL        = flow/botda_fiber/rows.tcl
export PDN_TCL            = flow/botda_fiber/pdn.tcl
export POST_PDN_TCL       = flow/botda_fiber/supply_pins.tcl

# Each SRAM pin that is tied off had a tie cell of its own (some 1,030 in the
# partition, 7,500 um2). Neighbouring pins tied to one level now share a cell.
export POST_FLOORPLAN_TCL = flow/botda_115/post_floorplan.tcl
export TIE_SHARE_FANOUT   = 8
export TIE_SHARE_SPAN     = 50

# The 40 um side halos of two neighbours cover the whole gap, which keeps the
# logic in the band. The 12 um above and below leave the SRAM pins room.
export MACRO_PLACE_HALO   = 40 12
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = flow/botda_fiber/scan_stitch.tcl

# Spare groups stand in the logic band at most SPARE_REACH from any point,
# counted along x plus y (the plan derives the reach from the wire that a
# fix can afford at 105 MHz).
export SPARE_PREFIX  = spare_
export SPARE_REACH   = 200
export SPARE_REGIONS = band

# The reset tree keeps Liberty's fanout limit of 8 on every buffer.
export RESET_TREE_FANOUT = 8
export RESET_TREE_PREFIX = reset_tree_

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# stay at 8 sinks and the trunk gets a buffer every 160 um (40 rows or more).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# The tool's own tree options (a skew limit) come in CTS_TOOL_ARGS, and
# CTS_ARGS repeats the two above because it replaces them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)

# The port delays count from the mean clock arrival, which exists only once the
# tree is built. The stock repair after the tree is skipped, and the hook reads
# the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
# The grade's hook first places the chain ports' buffers at their pins, so
# that a neighbour sees only the channel's wire on a chain net.
export POST_CTS_TCL           = flow/botda_fiber_115/post_cts.tcl
export READ_SKEW_MARGIN       = 0.10

# Extraction at the fast corner takes up to 0.06 ns of hold off what the
# global route estimates, at the SRAM inputs and the ADC pins, so hold repair
# aims 0.15 ns past the limit.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.15

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/botda_fiber/pre_global_route.tcl

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
# Decap cells break Metal1 spacing (M1.b) in this kit, so the rows get plain
# fill, placed before detailed routing.
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_DETAIL_ROUTE_TCL  = flow/botda_fiber/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = flow/botda_fiber/post_detail_route.tcl

# The stock repair after detailed routing stops as soon as a net is under
# the antenna limit, which left a net at 199.8 against 200. The hook repairs
# to 15% below the limit instead, and routes again after each round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ANTENNA_MARGIN               = 15
export ANTENNA_ROUNDS               = 3
