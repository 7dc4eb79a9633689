# ------------------------------------------------------------------------------
# config.mk : layout settings of the single-port fiber partition
# ------------------------------------------------------------------------------

export DESIGN_NAME         = botda_fiber
export PLATFORM            = ihp-sg13g2
export DESIGN_DIR          = flow/botda_fiber_sp
export WORK_HOME           = build/sp/botda_fiber/layout
export SDC_FILE            = constraints/botda_fiber_sp.sdc
export FIBER_CONSTRAINTS   = constraints/botda_fiber_sp.sdc
export SYNTH_NETLIST_FILES = build/sp/botda_fiber/synth.v

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
SRAM_NAME = RM_IHPSG13_1P_1024x64_c2_bm_bist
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
# One sum bank on the north edge and one on the south, both flush west, with
# the logic band between them and a room east of each bank for the clock and
# ADC pins. The height is release 2.1's 318 rows. The width gives 52% of the
# core less the banks to the routed cells, which release 2.1 reached at 1.245
# times its synthesized cell area (282,780 um2 synthesized, 351,910 um2
# routed with spares, run r18).
export OUTLINE_HEIGHT      = 1202.04
export OUTLINE_UTILIZATION = 52
export OUTLINE_GROWTH      = 1.245

export PRE_FLOORPLAN_TCL  = flow/botda_fiber_sp/outline.tcl
export FOOTPRINT_TCL      = flow/botda_fiber_sp/floorplan.tcl
export MAKE_TRACKS        = flow/botda_fiber/tracks.tcl
export FASTROUTE_TCL      = flow/botda_fiber/fastroute.tcl
export TAPCELL_TCL        = flow/botda_fiber/rows.tcl
export PDN_TCL            = flow/botda_fiber/pdn.tcl
export POST_PDN_TCL       = flow/botda_fiber/supply_pins.tcl

# Scan swap, then tie cells shared by neighbouring bank pins
export POST_FLOORPLAN_TCL = flow/botda_115/post_floorplan.tcl
export TIE_SHARE_FANOUT   = 8
export TIE_SHARE_SPAN     = 50

# The 40 um side halo keeps the room's first 40 um clear, and the 12 um above
# and below leave the bank pins room.
export MACRO_PLACE_HALO   = 40 12
export REMOVE_ABC_BUFFERS = 1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = flow/botda_fiber/scan_stitch.tcl

# Spare groups stand in the logic band at most SPARE_REACH um from any point,
# counted along x plus y.
export SPARE_PREFIX  = spare_
export SPARE_REACH   = 200
export SPARE_REGIONS = band

# Liberty's fanout limit of 8 on every reset tree buffer
export RESET_TREE_FANOUT = 8
export RESET_TREE_PREFIX = reset_tree_

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the clock nets too, so leaf clusters
# stay at 8 sinks.
export CTS_CLUSTER_SIZE = 8

# The trunk's buffers are spaced by the tree builder, not every 160 um as in
# release 2.1. The clock pin stands in the north room, some 1,400 um from the
# band's west end, and a buffer every 160 um down the room's rows made every
# way 17 cells deep: 879 tree cells, 2.32 ns of mean arrival at the slow
# corner and 777 hold buffers, against 476 cells, 1.18 ns and 491 hold
# buffers with the builder's own spacing, at less skew.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)

# The port delays count from the mean clock arrival, which exists only once
# the tree is built, so the stock repair after the tree is skipped and the
# hook repairs on the constraints read again.
export SKIP_CTS_REPAIR_TIMING = 1

# With the drain schedule repair the tree came out 0.12 ns faster (1.06
# against 1.18 ns mean at the registers), and the top's spine tap landed
# 0.268 ns after the partitions with no delay chain. Buffers at the clock
# pin put the partition a little behind, for the spine's chain to match:
# five added 0.69 ns, so three are used.
export CLOCK_PAD_CELL  = sg13g2_buf_4
export CLOCK_PAD_COUNT = 3
export POST_CTS_TCL           = flow/botda_fiber_sp/post_cts.tcl
export READ_SKEW_MARGIN       = 0.10

# Extraction at the fast corner takes up to 0.06 ns of hold off the global
# route's estimate at the bank inputs and the ADC pins, so hold repair aims
# 0.15 ns past the limit.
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

# The hook repairs antennas to 15% below the limit and routes again after
# each round, since the stock repair stops just under it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export ANTENNA_MARGIN               = 15
export ANTENNA_ROUNDS               = 3
