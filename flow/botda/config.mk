# ------------------------------------------------------------------------------
# config.mk : layout settings of the top level
# ------------------------------------------------------------------------------

export DESIGN_NAME         = botda
export PLATFORM            = ihp-sg13g2
export DESIGN_DIR          = flow/botda
export WORK_HOME           = build/botda/layout
export SDC_FILE            = constraints/botda_func.sdc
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
# rounded to whole sites and rows. The areas below are those of a partition
# of 1,450.08 um by 1,171.8 um.
export DIE_AREA  = 0 0 6851.04 1315.44
export CORE_AREA = 40.32 41.58 6810.72 1273.86

export STRIP_MARGIN     = 40.0
export STRIP_NORTH      = 100.0
export SPINE_WIDTH      = 850.0
export FIBER_CHANNEL    = 40.0
export SPINE_CLEARANCE  = 20.0
export SRAM_PIN_KEEPOUT = 12.0

# The spine's flops take the partition's scan swap. Tracks and global
# routing layers are the partition's, so the pins of both levels share a grid.
export PRE_FLOORPLAN_TCL  = flow/botda/outline.tcl
export FOOTPRINT_TCL      = flow/botda/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/botda_fiber/scan_swap.tcl
export MAKE_TRACKS        = flow/botda_fiber/tracks.tcl
export FASTROUTE_TCL      = flow/botda_fiber/fastroute.tcl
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
export PLACE_DENSITY        = 0.68
export PRE_GLOBAL_PLACE_TCL = flow/botda/ports.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
