# ------------------------------------------------------------------------------
# botda.mk : synthesis and layout of the top level
# ------------------------------------------------------------------------------

TOP         = build/botda
TOP_FLOW    = flow/botda
TOP_CONFIG  = $(TOP_FLOW)/config.mk
TOP_SDC     = constraints/botda.sdc
TOP_RESULTS = $(TOP)/layout/results/ihp-sg13g2/botda/base
TOP_LOGS    = $(TOP)/logs
TOP_REPORTS = $(TOP)/reports
TOP_STAMPS  = $(TOP)/stamps
TOP_VIEWS   = $(TOP)/partition_views
TOP_RUNS    = build/flow_top/runs.txt

# The stage scripts of the top. A variant of the top (release 1.3) names its
# own in place of some, and its own configuration.
TOP_FLOORPLAN_TCL ?= $(addprefix $(TOP_FLOW)/,outline.tcl floorplan.tcl rows.tcl pdn.tcl supply_pins.tcl \
                     fastroute.tcl report.tcl)
TOP_PLACE_TCL     ?= $(addprefix $(TOP_FLOW)/,ports.tcl scan_stitch.tcl report.tcl picture.tcl)
TOP_HTREE_TCL     ?= $(TOP_FLOW)/htree.tcl
TOP_CTS_TCL       ?= $(TOP_FLOW)/cts.tcl
TOP_ROUTE_ECO_TCL ?= $(TOP_FLOW)/route_eco.tcl
TOP_ROUTE_ECO_EXTRA ?=
TOP_CTS_EXTRA     ?=

# Every run of the top is held to its own cores, apart from the partition's.
TOP_CPUS ?= 8-11
TOP_PIN   = taskset -c $(TOP_CPUS)

TOP_KIT   = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAM  = RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: synth-top floorplan-top global-place-top spares-top reset-tree-top place-top htree-top cts-top global-route-top route-top route-eco-top gds-top views-top \
        final-top partition-views-top clean-top FORCE

synth-top:           $(TOP)/synth.v
floorplan-top:       $(TOP)/floorplan.def
global-place-top:    $(TOP)/global_place.def
spares-top:          $(TOP)/spares.def
reset-tree-top:      $(TOP)/reset_tree.def
place-top:           $(TOP)/place.def
htree-top:           $(TOP)/htree/arrival.rpt
cts-top:             $(TOP)/cts.def
global-route-top:    $(TOP)/global_route.def
route-top:           $(TOP)/route.def
route-eco-top:       $(TOP)/route_eco.def
gds-top:             $(TOP)/final.gds
final-top:           gds-top views-top $(TOP)/final.png
partition-views-top: $(TOP_VIEWS)/botda_fiber.lef

# $(call top_stamp,NAME,FILES,WORDS,AFTER): a stamp whose date moves only when
# the content of FILES or the WORDS change
define top_stamp
$(TOP_STAMPS)/$(1).sha256: $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call top_logged,FILE): output to FILE, and its tail on failure
top_logged = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------
# Until the partition's flow writes its own views, an abstract of its placed
# layout stands in. Each corner is written in a session of its own.
PARTITION_PLACED ?= build/botda_fiber/place.def
PARTITION_CONFIG  = flow/botda_fiber/config.mk

top_views = $(call layout_flow,$(PARTITION_CONFIG),run RUN_SCRIPT=$(TOP_FLOW)/partition_views.tcl \
            RUN_LOG_NAME_STEM=views_$(1) WORK_HOME=$(TOP_VIEWS)/work)

# The partition's placed layout is taken as it stands: the stand-in never
# starts the partition's own flow.
$(eval $(call top_stamp,views,$(PARTITION_PLACED) constraints/botda_fiber.sdc \
  $(TOP_FLOW)/partition_views.tcl tools/botda.mk,$(THREADS)))

$(TOP_VIEWS)/botda_fiber.lef: $(TOP_STAMPS)/views.sha256
	@mkdir -p $(TOP_VIEWS) $(TOP_LOGS)
	grep -v set_driving_cell constraints/botda_fiber.sdc > $(TOP_VIEWS)/botda_fiber_views.sdc
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) VIEW_DEF=$(PARTITION_PLACED) \
	  VIEW_SDC=$(TOP_VIEWS)/botda_fiber_views.sdc $(TOP_PIN) $(call top_views,$$corner) \
	    $(call top_logged,$(TOP_LOGS)/views_$$corner.log); \
	done

# The views in use: the partition's own once it has written them
TOP_FIBER_VIEWS = $(if $(wildcard build/botda_fiber/botda_fiber.lef),build/botda_fiber,$(TOP_VIEWS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The partitions are hard macros here, known by their Liberty view, so their
# RTL stays out. The partition's list of barred cells holds here too.
TOP_RTL ?= $(filter-out rtl/fiber_% rtl/botda_fiber.sv rtl/botda_sum_ram.sv, \
             $(shell python3 -c "import json; print(' '.join(json.load(open('designs/botda.json'))['files']))"))

TOP_SLOW_LIBS = $(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(TOP_SRAMS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
                $(TOP_FIBER_VIEWS)/botda_fiber_slow.lib

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) tools/synth.tcl \
  tools/tools.mk tools/botda.mk,$(SYNTH_DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS), \
  $(TOP_FIBER_VIEWS)/botda_fiber.lef))

$(TOP)/synth.v: $(TOP_STAMPS)/synth.sha256
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	DESIGN_NAME=botda \
	VERILOG_FILES="$(TOP_RTL)" \
	SDC_FILE=$(TOP_SDC) \
	SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" \
	TECH_LEF=$(TOP_KIT)/lef/sg13g2_tech.lef \
	PLATFORM_DIR=$(TOP_KIT) \
	SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(TOP_REPORTS) \
	SYNTH_STAGES=$(TOP)/synth_stages \
	NUM_CORES=$(THREADS) \
	$(TOP_PIN) $(SYNTHESIZE) $(call top_logged,$(TOP_LOGS)/synth.log)

# ------------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------------------------
TOP_FLOORPLAN_INPUTS = $(TOP)/synth.v $(TOP_SDC) $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
                       $(TOP_FIBER_VIEWS)/botda_fiber.lef $(TOP_FLOORPLAN_TCL) \
                       $(addprefix flow/botda_fiber/,scan_swap.tcl tracks.tcl)

$(eval $(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS),$(THREADS),$(TOP)/synth.v))

$(TOP)/floorplan.def: $(TOP_STAMPS)/floorplan.sha256
	@mkdir -p $(TOP_RESULTS) $(TOP_LOGS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-1_synth do-floorplan) \
	  $(call top_logged,$(TOP_LOGS)/floorplan.log)
	ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,floorplan_def) > /dev/null
	$(call top_report,2_floorplan,floorplan,placement)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
                   $(TOP_PLACE_TCL)

$(eval $(call top_stamp,global_place,$(TOP_PLACE_INPUTS),$(THREADS),$(TOP)/floorplan.def))

$(TOP)/global_place.def: $(TOP_STAMPS)/global_place.sha256
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) \
	  $(call top_logged,$(TOP_LOGS)/global_place.log)
	cp $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_RESULTS)/3_3_global_place.odb
	ODB_FILE=$(TOP_RESULTS)/3_3_global_place.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,global_place_def) > /dev/null

# Spare groups and the reset tree, each a stage of its own on the globally
# placed design, as in the partition
$(eval $(call top_stamp,spares,$(TOP_RESULTS)/3_3_global_place.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
  $(addprefix flow/botda_fiber/,stage.tcl spares.tcl),$(THREADS),$(TOP)/global_place.def))

$(TOP)/spares.def: $(TOP_STAMPS)/spares.sha256
	@mkdir -p $(TOP_REPORTS)
	STAGE_INPUT=3_3_global_place.odb STAGE_OUTPUT=3_3_spares.odb STAGE_SCRIPT=flow/botda_fiber/spares.tcl \
	  SPARE_REPORT=$(abspath $(TOP_REPORTS))/spares.txt \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),flow/botda_fiber/stage.tcl,spares) \
	  $(call top_logged,$(TOP_LOGS)/spares.log)
	ODB_FILE=$(TOP_RESULTS)/3_3_spares.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,spares_def) > /dev/null

$(eval $(call top_stamp,reset_tree,$(TOP_RESULTS)/3_3_spares.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
  $(addprefix flow/botda_fiber/,stage.tcl reset_tree.tcl),$(THREADS),$(TOP)/spares.def))

$(TOP)/reset_tree.def: $(TOP_STAMPS)/reset_tree.sha256
	STAGE_INPUT=3_3_spares.odb STAGE_OUTPUT=3_3_reset_tree.odb STAGE_SCRIPT=flow/botda_fiber/reset_tree.tcl \
	  RESET_TREE_REPORT=$(abspath $(TOP_REPORTS))/reset_tree.txt \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),flow/botda_fiber/stage.tcl,reset_tree) \
	  $(call top_logged,$(TOP_LOGS)/reset_tree.log)
	ODB_FILE=$(TOP_RESULTS)/3_3_reset_tree.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,reset_tree_def) > /dev/null

$(eval $(call top_stamp,place,$(TOP_RESULTS)/3_3_reset_tree.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
  $(addprefix $(TOP_FLOW)/,report.tcl picture.tcl),$(THREADS),$(TOP)/reset_tree.def))

$(TOP)/place.def: $(TOP_STAMPS)/place.sha256
	cp $(TOP_RESULTS)/3_3_reset_tree.odb $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc) \
	  $(call top_logged,$(TOP_LOGS)/place.log)
	$(call top_report,3_place,place,placement)
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,place_def) > /dev/null
	QT_QPA_PLATFORM=offscreen DEF_FILE=$@ IMAGE_FILE=$(TOP)/place.png \
	  LEF_FILES="$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
	  $(TOP_SRAMS)/lef/$(TOP_SRAM).lef $(TOP_FIBER_VIEWS)/botda_fiber.lef" \
	  $(TOP_PIN) openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl \
	  $(call top_logged,$(TOP_LOGS)/picture.log)

# $(call top_report,STAGE,NAME,PARASITICS): timing, clock, size and spine use
# of a stage, and its line in the run record. A line may carry a note, as in
# make route-top TOP_NOTE="...".
TOP_NOTE ?=

top_report = REPORT_STAGE=$(1) REPORT_NAME=$(2) REPORT_PARASITICS=$(3) REPORT_DIR=$(abspath $(TOP_REPORTS)) \
             REPORT_RUNS=$(abspath $(TOP_RUNS)) REPORT_SOURCE=$$(sha256sum $(TOP)/synth.v | cut -c1-12) \
             REPORT_NOTE="$(TOP_NOTE)" TREE_EXTRACT_ARGS="$(TOP_TREE_EXTRACT)" \
             $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(TOP_FLOW)/report.tcl,report_$(2)) \
             $(call top_logged,$(TOP_LOGS)/report_$(2).log)

# ------------------------------------------------------------------------------
# Clock H-tree
# ------------------------------------------------------------------------------
# The tree is built on the placed layout in one session a corner, and the
# slow session keeps its layout. Extraction of the tree's wires alone needs
# laypnr to keep parasitics of a layout that is not wired through.
TOP_TREE_EXTRACT = -allow_connection_faults
TOP_HTREE_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_CONFIG) $(TOP_HTREE_TCL) tools/botda.mk

$(eval $(call top_stamp,htree,$(TOP_HTREE_INPUTS),$(THREADS),$(TOP)/place.def))

$(TOP)/htree/arrival.rpt: $(TOP_STAMPS)/htree.sha256
	@mkdir -p $(TOP)/htree
	for corner in slow typ fast; do \
	  HTREE_DIR=$(abspath $(TOP)/htree) TREE_EXTRACT_ARGS="$(TOP_TREE_EXTRACT)" \
	  $(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),run \
	    RUN_SCRIPT=$(TOP_HTREE_TCL) RUN_LOG_NAME_STEM=htree_$$corner CORNERS=$$corner) \
	    $(call top_logged,$(TOP_LOGS)/htree_$$corner.log); \
	done
	cat $(TOP)/htree/arrival_slow.rpt $(TOP)/htree/arrival_typ.rpt $(TOP)/htree/arrival_fast.rpt > $@

# ------------------------------------------------------------------------------
# Clock tree and repair on the tree
# ------------------------------------------------------------------------------
# laypnr's own settings for the top (its cures against crosstalk are off)
# come from a hook that the stage scripts source, and stay in the database.
TOP_LAYOUT_HOOK = tools/botda_layout.tcl

TOP_CTS_INPUTS = $(TOP)/htree/htree.odb $(TOP_SDC) $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
                 $(TOP_LAYOUT_HOOK) $(TOP_CTS_TCL) $(TOP_CTS_EXTRA) $(addprefix $(TOP_FLOW)/,latency.tcl report.tcl) \
                 $(addprefix $(TOP_FIBER_VIEWS)/botda_fiber_,fast.lib typ.lib)

$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS),$(THREADS),$(TOP)/htree/arrival.rpt))

$(TOP)/cts.def: $(TOP_STAMPS)/cts.sha256
	@mkdir -p $(TOP_REPORTS)
	HTREE_DB=$(abspath $(TOP)/htree/htree.odb) LAYOUT_HOOK_TCL=$(abspath $(TOP_LAYOUT_HOOK)) \
	  TREE_EXTRACT_ARGS="$(TOP_TREE_EXTRACT)" REPORT_DIR=$(abspath $(TOP_REPORTS)) \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(TOP_CTS_TCL),4_1_cts) \
	  $(call top_logged,$(TOP_LOGS)/cts.log)
	$(call top_report,4_cts,cts,placement)
	ODB_FILE=$(TOP_RESULTS)/4_cts.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,cts_def) > /dev/null

# ------------------------------------------------------------------------------
# Global route, repair and antenna diodes
# ------------------------------------------------------------------------------
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
                 $(addprefix $(TOP_FLOW)/,pre_global_route.tcl fastroute.tcl latency.tcl report.tcl)

$(eval $(call top_stamp,global_route,$(TOP_GRT_INPUTS),$(THREADS),$(TOP)/cts.def))

$(TOP)/global_route.def: $(TOP_STAMPS)/global_route.sha256
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-5_1_grt) $(call top_logged,$(TOP_LOGS)/global_route.log)
	$(call top_report,5_1_grt,global_route,global_route)
	ODB_FILE=$(TOP_RESULTS)/5_1_grt.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,global_route_def) > /dev/null

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
# Detailed routing starts only from a global route that has every edge within
# its physical tracks and misses setup by 0.1 ns at most.
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
                   $(addprefix $(TOP_FLOW)/,pre_detail_route.tcl post_detail_route.tcl latency.tcl report.tcl) \
                   flow/botda_fiber/antenna_repair.tcl

$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS),$(THREADS),$(TOP)/global_route.def))

$(TOP)/route.def: $(TOP_STAMPS)/route.sha256
	awk '/^setup WNS, slow/ { if ($$4 < -0.10) fail = 1 } \
	     /^edges short of tracks/ { if ($$5 != "0") fail = 1 } \
	     END { if (fail) print "Global route not ready for detailed routing"; exit fail }' \
	  $(TOP_REPORTS)/global_route_summary.txt
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  $(call top_logged,$(TOP_LOGS)/route.log)
	$(call top_report,5_route,route,extracted)
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_detailed.odb
	ODB_FILE=$(TOP_RESULTS)/5_route.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,route_def) > /dev/null

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# laypnr's post-route repair, on extracted parasitics, for the last limit and
# setup misses of detailed routing; hold is left as routed. The final stage
# copies its database to the name that the flow's fill step reads.
ECO_ROUNDS   ?= 2
ECO_MAX_SLEW ?= 0.9

$(eval $(call top_stamp,route_eco,$(TOP_RESULTS)/5_route_detailed.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
  flow/botda_fiber/stage.tcl $(TOP_ROUTE_ECO_TCL) $(TOP_ROUTE_ECO_EXTRA) tools/route_repair.tcl $(TOP_FLOW)/report.tcl,$(THREADS) $(ECO_ROUNDS) $(ECO_MAX_SLEW),$(TOP)/route.def))

$(TOP)/route_eco.def: $(TOP_STAMPS)/route_eco.sha256
	STAGE_INPUT=5_route_detailed.odb STAGE_SDC=5_route.sdc STAGE_OUTPUT=5_route_eco.odb \
	  STAGE_SCRIPT=$(TOP_ROUTE_ECO_TCL) ECO_ROUNDS=$(ECO_ROUNDS) ECO_MAX_SLEW=$(ECO_MAX_SLEW) \
	  ROUTE_REPAIR_TCL=$(abspath tools/route_repair.tcl) \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),flow/botda_fiber/stage.tcl,route_eco) \
	  $(call top_logged,$(TOP_LOGS)/route_eco.log)
	$(call top_report,5_route_eco,route_eco,extracted)
	ODB_FILE=$(TOP_RESULTS)/5_route_eco.odb DEF_FILE=$@ \
	  $(TOP_PIN) $(call layout_script,$(TOP_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,route_eco_def) > /dev/null

# ------------------------------------------------------------------------------
# Final database, merged GDS and timing in both modes
# ------------------------------------------------------------------------------
# The GDS merge takes the partition's GDS and the SRAMs' with the cells. A
# cell that no GDS draws is left empty by the merge, which the check fails.
PARTITION_GDS_FILE = build/botda_fiber/final.gds
TOP_FINAL_INPUTS   = $(TOP_RESULTS)/5_route_eco.odb $(TOP_CONFIG) tools/tools.mk tools/botda.mk \
                     $(PARTITION_GDS_FILE) $(addprefix $(TOP_FLOW)/,latency.tcl report.tcl gds_cells.py) \
                     flow/botda_fiber/gds_dates.py

$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS),$(THREADS),$(TOP)/route_eco.def))

$(TOP)/final.def: $(TOP_STAMPS)/final.sha256
	cp $(TOP_RESULTS)/5_route_eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report) \
	  $(call top_logged,$(TOP_LOGS)/final.log)
	$(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),do-gds) $(call top_logged,$(TOP_LOGS)/gds.log)
	$(TOP_PIN) klayout -b -r $(TOP_FLOW)/gds_cells.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd top=botda -rd report=$(abspath $(TOP_REPORTS))/final_gds_cells.txt \
	  -rd sources="$(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_SRAMS)/gds/$(TOP_SRAM).gds $(PARTITION_GDS_FILE)" \
	  $(call top_logged,$(TOP_LOGS)/gds_cells.log)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(call top_report,6_final,final_$$mode,extracted); \
	done
	cp $(TOP_RESULTS)/6_final.v $(TOP)/final.v
	python3 flow/botda_fiber/gds_dates.py $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP)/final.gds $(TOP)/final.v: $(TOP)/final.def

$(TOP)/final.png: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  LEF_FILES="$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
	  $(TOP_SRAMS)/lef/$(TOP_SRAM).lef $(TOP_FIBER_VIEWS)/botda_fiber.lef" \
	  $(TOP_PIN) openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl \
	  $(call top_logged,$(TOP_LOGS)/final_picture.log)

clean-top:
	rm -rf $(TOP) $(dir $(TOP_RUNS))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The top's abstract and timing views, one corner a session, from its
# constraints without driving cells, as for the partition.
TOP_VIEWS_SDC = $(TOP)/views/botda_views.sdc

views-top: $(TOP)/botda.lef

$(TOP)/botda.lef: $(TOP)/final.def $(TOP_SDC) flow/botda_fiber/views.tcl
	@mkdir -p $(TOP)/views
	grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS_SDC)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TOP)/views) VIEW_CONSTRAINTS=$(TOP_VIEWS_SDC) \
	    $(TOP_PIN) $(call layout_flow,$(TOP_CONFIG),run RUN_SCRIPT=flow/botda_fiber/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) $(call top_logged,$(TOP_LOGS)/views_$$corner.log); \
	done
	cp $(TOP)/views/botda_slow.lib $(TOP)/views/botda_typ.lib $(TOP)/views/botda_fast.lib $(TOP)
	cp $(TOP)/views/botda.lef $@
