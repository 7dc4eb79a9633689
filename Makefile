# ------------------------------------------------------------------------------
# Makefile : synthesis and layout of the fiber partition
# ------------------------------------------------------------------------------

include tools/tools.mk
include tools/grade115.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FIBER         = build/botda_fiber
FIBER_FLOW    = flow/botda_fiber
FIBER_CONFIG  = $(FIBER_FLOW)/config.mk
FIBER_SDC     = constraints/botda_fiber.sdc
FIBER_RESULTS = $(FIBER)/layout/results/ihp-sg13g2/botda_fiber/base
FIBER_LOGS    = $(FIBER)/logs
FIBER_REPORTS = $(FIBER)/reports
STAMPS        = $(FIBER)/stamps
RUNS          = build/flow/runs.txt

# The RTL files come from the design description, unless a list is given.
FIBER_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/botda_fiber.json'))['files']))")

# Every run of the partition is held to its own cores, so that runs repeat.
FIBER_CPUS ?= 4-7
FIBER_PIN   = taskset -c $(FIBER_CPUS)

KIT_DIR   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEW = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
FIBER_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
             $(SRAM_VIEW)/lef/$(SRAM_NAME).lef

.PHONY: synth-fiber floorplan-fiber global-place-fiber spares-fiber reset-tree-fiber place-fiber cts-fiber \
        global-route-fiber route-fiber gds-fiber views-fiber final-fiber ci-flow \
        clean-fiber FORCE

synth-fiber:        $(FIBER)/synth.v
floorplan-fiber:    $(FIBER)/floorplan.def
global-place-fiber: $(FIBER)/global_place.def
spares-fiber:       $(FIBER)/spares.def
reset-tree-fiber:   $(FIBER)/reset_tree.def
place-fiber:        $(FIBER)/place.def
cts-fiber:          $(FIBER)/cts.def
global-route-fiber: $(FIBER)/global_route.def
route-fiber:        $(FIBER)/route.def
gds-fiber:          $(FIBER)/final.def
views-fiber:        $(FIBER)/botda_fiber.lef
final-fiber:        gds-fiber views-fiber
ci-flow:            global-place-fiber

# A line of the run record may carry a note: make route-fiber RUN_NOTE="..."
RUN_NOTE ?=

# $(call logged,FILE): output to FILE, and its tail on failure
logged = > $(1) 2>&1 || { tail -n 40 $(1); exit 1; }

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(call stamp,NAME,FILES,WORDS,AFTER): a stamp whose date moves only when the
# content of FILES or the WORDS change, so a stage reruns on content alone.
define stamp
$(STAMPS)/$(1).sha256: $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Pads, tristate drivers, latches, delay cells and both gating cells are
# barred. Scan flops are barred too, because the layout swaps them in.
SYNTH_DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_* sg13g2_slgcp_* \
                       sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* \
                       sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

SYNTH_INPUTS = $(FIBER_RTL) $(FIBER_SDC) tools/synth.tcl tools/tools.mk

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_DONT_USE_CELLS) $(SYNTH_EFFORT) $(THREADS)))

$(FIBER)/synth.v: $(STAMPS)/synth.sha256
	$(if $(strip $(FIBER_RTL)),,$(error No RTL files for botda_fiber))
	@mkdir -p $(FIBER_LOGS) $(FIBER_REPORTS)
	DESIGN_NAME=botda_fiber \
	VERILOG_FILES="$(FIBER_RTL)" \
	SDC_FILE=$(FIBER_SDC) \
	SLOW_LIB_FILES="$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_VIEW)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib" \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef \
	PLATFORM_DIR=$(KIT_DIR) \
	SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(FIBER_REPORTS) \
	SYNTH_STAGES=$(FIBER)/synth_stages \
	NUM_CORES=$(THREADS) \
	$(FIBER_PIN) $(SYNTHESIZE) $(call logged,$(FIBER_LOGS)/synth.log)

# ------------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ------------------------------------------------------------------------------
# A grade names the scripts of its own floorplan hook in FIBER_FLOORPLAN_EXTRA.
FIBER_FLOORPLAN_EXTRA ?=
FLOORPLAN_INPUTS = $(FIBER)/synth.v $(FIBER_SDC) $(FIBER_CONFIG) tools/tools.mk \
                   $(addprefix $(FIBER_FLOW)/,outline.tcl floorplan.tcl scan_swap.tcl \
                   tracks.tcl fastroute.tcl rows.tcl pdn.tcl supply_pins.tcl) $(FIBER_FLOORPLAN_EXTRA)

$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(THREADS),$(FIBER)/synth.v))

$(FIBER)/floorplan.def: $(STAMPS)/floorplan.sha256
	@mkdir -p $(FIBER_RESULTS) $(FIBER_LOGS)
	cp $(FIBER)/synth.v $(FIBER_RESULTS)/1_2_yosys.v
	cp $(FIBER_SDC) $(FIBER_RESULTS)/1_2_yosys.sdc
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-1_synth do-floorplan) $(call logged,$(FIBER_LOGS)/floorplan.log)
	ODB_FILE=$(FIBER_RESULTS)/2_floorplan.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,floorplan_def) > /dev/null

# ------------------------------------------------------------------------------
# Global placement and scan stitching
# ------------------------------------------------------------------------------
# The stage is checked in the layout's own constraints and in both sign-off
# modes: constraints that match nothing, unconstrained endpoints, macros and
# supply pins.
GLOBAL_PLACE_INPUTS = $(FIBER_RESULTS)/2_floorplan.odb $(FIBER_RESULTS)/2_floorplan.sdc \
                      $(FIBER_SDC) $(FIBER_CONFIG) tools/tools.mk \
                      $(addprefix $(FIBER_FLOW)/,scan_stitch.tcl checks.tcl report.tcl)

$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS),$(THREADS),$(FIBER)/floorplan.def))

$(FIBER)/global_place.def: $(STAMPS)/global_place.sha256
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) \
	  $(call logged,$(FIBER_LOGS)/global_place.log)
	for mode in layout func shift; do \
	  if [ $$mode != layout ]; then export SIGNOFF_MODE=$$mode; fi; \
	  CHECK_STAGE=3_3_place_gp \
	    $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FIBER_FLOW)/checks.tcl,checks_global_place_$$mode) \
	    $(call logged,$(FIBER_LOGS)/checks_global_place_$$mode.log); \
	done
	$(call report,3_3_place_gp,global_place,placement)
	cp $(FIBER_RESULTS)/3_3_place_gp.odb $(FIBER_RESULTS)/3_3_global_place.odb
	ODB_FILE=$(FIBER_RESULTS)/3_3_place_gp.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,global_place_def) > /dev/null

# ------------------------------------------------------------------------------
# Spare cells and reset tree
# ------------------------------------------------------------------------------
# Both stages work on the globally placed design. The spares are fixed where
# they stand; the reset tree's buffers are legalized with the other cells.
# The placement stage copies the reset tree's database to the name that the
# flow's placement steps read.
$(eval $(call stamp,spares,$(FIBER_RESULTS)/3_3_global_place.odb $(FIBER_CONFIG) tools/tools.mk \
  $(addprefix $(FIBER_FLOW)/,stage.tcl spares.tcl),$(THREADS),$(FIBER)/global_place.def))

$(FIBER)/spares.def: $(STAMPS)/spares.sha256
	STAGE_INPUT=3_3_global_place.odb STAGE_OUTPUT=3_3_spares.odb STAGE_SCRIPT=$(FIBER_FLOW)/spares.tcl \
	  SPARE_REPORT=$(abspath $(FIBER_REPORTS))/spares.txt \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FIBER_FLOW)/stage.tcl,spares) \
	  $(call logged,$(FIBER_LOGS)/spares.log)
	ODB_FILE=$(FIBER_RESULTS)/3_3_spares.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,spares_def) > /dev/null

# The reset tree's script, and the scripts that it reads, in that order. A
# grade may give its own script ahead of the partition's.
FIBER_RESET_TREE_TCL ?= $(FIBER_FLOW)/reset_tree.tcl

$(eval $(call stamp,reset_tree,$(FIBER_RESULTS)/3_3_spares.odb $(FIBER_CONFIG) tools/tools.mk \
  $(FIBER_FLOW)/stage.tcl $(FIBER_RESET_TREE_TCL),$(THREADS),$(FIBER)/spares.def))

$(FIBER)/reset_tree.def: $(STAMPS)/reset_tree.sha256
	STAGE_INPUT=3_3_spares.odb STAGE_OUTPUT=3_3_reset_tree.odb STAGE_SCRIPT=$(firstword $(FIBER_RESET_TREE_TCL)) \
	  RESET_TREE_REPORT=$(abspath $(FIBER_REPORTS))/reset_tree.txt \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FIBER_FLOW)/stage.tcl,reset_tree) \
	  $(call logged,$(FIBER_LOGS)/reset_tree.log)
	ODB_FILE=$(FIBER_RESULTS)/3_3_reset_tree.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,reset_tree_def) > /dev/null

# ------------------------------------------------------------------------------
# Placement through detailed placement
# ------------------------------------------------------------------------------
PLACE_INPUTS = $(FIBER_RESULTS)/3_3_reset_tree.odb $(FIBER_CONFIG) tools/tools.mk \
               $(addprefix $(FIBER_FLOW)/,checks.tcl report.tcl picture.tcl)

$(eval $(call stamp,place,$(PLACE_INPUTS),$(THREADS),$(FIBER)/reset_tree.def))

$(FIBER)/place.def: $(STAMPS)/place.sha256
	cp $(FIBER_RESULTS)/3_3_reset_tree.odb $(FIBER_RESULTS)/3_3_place_gp.odb
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc) \
	  $(call logged,$(FIBER_LOGS)/place.log)
	CHECK_STAGE=3_place CHECK_LEGAL=1 \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FIBER_FLOW)/checks.tcl,checks_place) \
	  $(call logged,$(FIBER_LOGS)/checks_place.log)
	$(call report,3_place,place,placement)
	ODB_FILE=$(FIBER_RESULTS)/3_place.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,place_def) > /dev/null
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(FIBER_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(FIBER)/place.png \
	  $(FIBER_PIN) openroad -no_init -no_splash -exit $(FIBER_FLOW)/picture.tcl $(call logged,$(FIBER_LOGS)/picture.log)

# ------------------------------------------------------------------------------
# Clock tree and repair on the tree
# ------------------------------------------------------------------------------
# A grade names the scripts of its own hook in FIBER_CTS_EXTRA.
FIBER_CTS_EXTRA ?=
CTS_INPUTS = $(FIBER_RESULTS)/3_place.odb $(FIBER_RESULTS)/3_place.sdc $(FIBER_SDC) \
             $(FIBER_CONFIG) tools/tools.mk $(addprefix $(FIBER_FLOW)/,post_cts.tcl report.tcl) $(FIBER_CTS_EXTRA)

$(eval $(call stamp,cts,$(CTS_INPUTS),$(THREADS),$(FIBER)/place.def))

$(FIBER)/cts.def: $(STAMPS)/cts.sha256
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-4_1_cts do-4_cts) $(call logged,$(FIBER_LOGS)/cts.log)
	$(call report,4_cts,cts,placement)
	ODB_FILE=$(FIBER_RESULTS)/4_cts.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,cts_def) > /dev/null

# ------------------------------------------------------------------------------
# Global route, repair and antenna diodes
# ------------------------------------------------------------------------------
GLOBAL_ROUTE_INPUTS = $(FIBER_RESULTS)/4_cts.odb $(FIBER_CONFIG) tools/tools.mk \
                      $(addprefix $(FIBER_FLOW)/,pre_global_route.tcl fastroute.tcl report.tcl)

$(eval $(call stamp,global_route,$(GLOBAL_ROUTE_INPUTS),$(THREADS),$(FIBER)/cts.def))

$(FIBER)/global_route.def: $(STAMPS)/global_route.sha256
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-5_1_grt) $(call logged,$(FIBER_LOGS)/global_route.log)
	$(call report,5_1_grt,global_route,global_route)
	ODB_FILE=$(FIBER_RESULTS)/5_1_grt.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,global_route_def) > /dev/null

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------
# Detailed routing starts only from a global route that has every edge within
# its physical tracks and misses setup by 0.1 ns at most.
ROUTE_INPUTS = $(FIBER_RESULTS)/5_1_grt.odb $(FIBER_CONFIG) tools/tools.mk \
               $(addprefix $(FIBER_FLOW)/,pre_detail_route.tcl post_detail_route.tcl antenna_repair.tcl report.tcl)

$(eval $(call stamp,route,$(ROUTE_INPUTS),$(THREADS),$(FIBER)/global_route.def))

$(FIBER)/route.def: $(STAMPS)/route.sha256
	awk '/^setup WNS, slow/ { if ($$4 < -0.10) fail = 1 } \
	     /^edges short of tracks/ { if ($$5 != "0") fail = 1 } \
	     END { if (fail) print "Global route not ready for detailed routing"; exit fail }' \
	  $(FIBER_REPORTS)/global_route_summary.txt
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) \
	  $(call logged,$(FIBER_LOGS)/route.log)
	$(call report,5_route,route,extracted)
	ODB_FILE=$(FIBER_RESULTS)/5_route.odb DEF_FILE=$@ \
	  $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FLOW_HOME)/scripts/write_def.tcl,route_def) > /dev/null

# ------------------------------------------------------------------------------
# Final database, GDS and timing in both modes
# ------------------------------------------------------------------------------
FINAL_INPUTS = $(FIBER_RESULTS)/5_route.odb $(FIBER_RESULTS)/5_route.sdc $(FIBER_SDC) \
               $(FIBER_CONFIG) tools/tools.mk $(addprefix $(FIBER_FLOW)/,report.tcl picture.tcl gds_dates.py)

$(eval $(call stamp,final,$(FINAL_INPUTS),$(THREADS),$(FIBER)/route.def))

$(FIBER)/final.def: $(STAMPS)/final.sha256
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report) \
	  $(call logged,$(FIBER_LOGS)/final.log)
	$(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),do-gds) $(call logged,$(FIBER_LOGS)/gds.log)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(call report,6_final,final_$$mode,extracted); \
	done
	cp $(FIBER_RESULTS)/6_final.v $(FIBER)/final.v
	python3 $(FIBER_FLOW)/gds_dates.py $(FIBER_RESULTS)/6_final.gds $(FIBER)/final.gds
	cp $(FIBER_RESULTS)/6_final.def $@
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(FIBER_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(FIBER)/final.png \
	  $(FIBER_PIN) openroad -no_init -no_splash -exit $(FIBER_FLOW)/picture.tcl $(call logged,$(FIBER_LOGS)/final_picture.log)

$(FIBER)/final.gds $(FIBER)/final.v: $(FIBER)/final.def

# ------------------------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------------------------
# One session a corner, each from the constraints without set_driving_cell.
FIBER_VIEWS_SDC = $(FIBER)/views/botda_fiber_views.sdc
VIEWS_INPUTS    = $(FIBER_RESULTS)/6_final.odb $(FIBER_RESULTS)/6_final.spef $(FIBER_SDC) \
                  $(FIBER_CONFIG) tools/tools.mk $(FIBER_FLOW)/views.tcl

$(eval $(call stamp,views,$(VIEWS_INPUTS),$(THREADS),$(FIBER)/final.def))

$(FIBER)/botda_fiber.lef: $(STAMPS)/views.sha256
	@mkdir -p $(FIBER)/views
	grep -v set_driving_cell $(FIBER_SDC) > $(FIBER_VIEWS_SDC)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(FIBER)/views) VIEW_CONSTRAINTS=$(FIBER_VIEWS_SDC) \
	    $(FIBER_PIN) $(call layout_flow,$(FIBER_CONFIG),run RUN_SCRIPT=$(FIBER_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) $(call logged,$(FIBER_LOGS)/views_$$corner.log); \
	done
	cp $(FIBER)/views/botda_fiber_slow.lib $(FIBER)/views/botda_fiber_typ.lib \
	   $(FIBER)/views/botda_fiber_fast.lib $(FIBER)
	cp $(FIBER)/views/botda_fiber.lef $@

# $(call report,STAGE,NAME,PARASITICS): timing, size and clock tree of a stage,
# and its line in the run record
report = REPORT_STAGE=$(1) REPORT_NAME=$(2) REPORT_PARASITICS=$(3) REPORT_DIR=$(abspath $(FIBER_REPORTS)) \
         REPORT_RUNS=$(abspath $(RUNS)) REPORT_SOURCE=$$(sha256sum $(FIBER)/synth.v | cut -c1-12) \
         REPORT_NOTE="$(RUN_NOTE)" \
         $(FIBER_PIN) $(call layout_script,$(FIBER_CONFIG),$(FIBER_FLOW)/report.tcl,report_$(2)) \
         $(call logged,$(FIBER_LOGS)/report_$(2).log)

clean-fiber:
	rm -rf $(FIBER)

include tools/botda.mk
include tools/checks.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
include tools/equivalence.mk
include tools/equivalence21.mk

CI       = build/ci
CI_STEPS = tools tests signoff-fiber signoff-top flow equivalence early-fiber early-top floorplan \
           eco-bench eco-mutants r14-signoff-fiber r14-signoff-top r14 drain-mask

# Mutant draws need more cores than the rest of the steps.
CI_SIGNOFF_CORES ?= 8

# The steps are not declared phony here, so that a step named without a rule
# fails instead of passing.
.PHONY: ci

# Every step runs in turn, whatever failed before it, and the last line counts
# them. The steps run one at a time because the layout flow takes its stages
# as separate goals. A step's time runs from the end of the step before it, so
# a failed step's time is counted in the next step that passes.
ci:
	@rm -rf $(CI)/steps
	@mkdir -p $(CI)/steps
	@date +%s > $(CI)/steps.start
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 1 -k $(addprefix $(CI)/steps/,$(CI_STEPS))
	@failed=0; last=$$(cat $(CI)/steps.start); \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI)/steps/$$step ]; then echo "CI step $$step failed"; failed=$$((failed + 1)); \
	  else done_at=$$(stat -c %Y $(CI)/steps/$$step); \
	    echo "CI step $$step passed, $$((done_at - last)) s"; last=$$done_at; fi; \
	done; \
	echo "$$(( $(words $(CI_STEPS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

$(CI)/steps/%: ci-%
	@touch $@

# The scan shift test needs a stitched netlist, which global placement gives.
ci-tests: $(FIBER)/global_place.v
	SCAN_NETLIST=$(FIBER)/global_place.v python3 -m pytest -q -p no:cacheprovider model tests

ci-signoff-fiber:
	signoff run signoff/botda_fiber.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage

ci-signoff-top:
	signoff run signoff/botda.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage


ci-equivalence: $(FIBER)/global_place.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_NETLIST=$(FIBER)/global_place.v EQUIVALENCE_STAGES=$(FIBER)/synth_stages EQUIVALENCE_RUN=global_place

ci-early-fiber: $(FIBER)/global_place.def
	signoff run signoff/botda_fiber.toml --early $(FIBER)/global_place.def

ci-early-top: $(CI)/botda/synth.v
	signoff run signoff/botda.toml --early $(CI)/botda/synth.v

ci-floorplan: $(FIBER)/global_place.def
	python3 scripts/check_floorplan.py --def $(FIBER)/global_place.def --config $(FIBER_CONFIG) \
	  --report $(FIBER_REPORTS)/floorplan_check.txt

# Netlist of the placed partition, scan chains included
$(FIBER)/global_place.v: $(FIBER)/global_place.def
	LEF_FILES="$(FIBER_LEFS)" DEF_FILE=$< NETLIST_FILE=$@ \
	  $(FIBER_PIN) openroad -no_init -no_splash -exit scripts/def_netlist.tcl \
	  $(call logged,$(FIBER_LOGS)/global_place_netlist.log)

# CI places only the partition, so the top is synthesized flat for its early
# check, with the partitions' RTL in place of their views.
CI_TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/botda.json'))['files']))")
CI_TOP_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(SRAM_VIEW)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
              $(SRAM_VIEW)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(CI)/botda/synth.v: $(CI_TOP_RTL) constraints/botda.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(CI)/botda/reports
	DESIGN_NAME=botda \
	VERILOG_FILES="$(CI_TOP_RTL)" \
	SDC_FILE=constraints/botda.sdc \
	SLOW_LIB_FILES="$(CI_TOP_LIBS)" \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef \
	PLATFORM_DIR=$(KIT_DIR) \
	SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(CI)/botda/reports \
	SYNTH_STAGES=$(CI)/botda/synth_stages \
	NUM_CORES=$(THREADS) \
	$(SYNTHESIZE) $(call logged,$(CI)/botda/synth.log)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Every level from its sources to GDS, the partition first because the top
# reads its views and its passing run, then the project's own checks. Each
# sign-off run is whole, and one runs at a time.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

# make signoff builds and signs off the newest release of each speed grade:
# 1.4 at 105 MHz (release14.mk) and 2.2 at 115 MHz (release20.mk). Releases
# 1.1 to 1.3 (signoff-r11, eco-signoff in eco.mk, r13-signoff) build at commit
# f7941c8, the last before release 1.4 changed the RTL of both levels.
.PHONY: signoff signoff-r11 signoff-fiber signoff-top

signoff: r14-signoff
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) g115-signoff

signoff-r11: signoff-fiber signoff-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks

signoff-fiber: final-fiber
	signoff run signoff/botda_fiber.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-fiber final-top
	signoff run signoff/botda.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Release checks beyond the routine sign-off runs
# ------------------------------------------------------------------------------
# The top's DRC with the kit's extra rules. Routine runs of the top leave them
# out (signoff/botda.toml); this target runs the drc check alone with them on,
# from a copy of the configuration that differs in that one key.
DRC_EXTRA       = build/signoff/botda_drc_extra
DRC_EXTRA_CORES ?= 6

.PHONY: drc-extra-top antenna antenna-fiber antenna-top

drc-extra-top: final-top
	@mkdir -p build/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/botda.toml > build/drc_extra/botda.toml
	grep -q '^extra_rules = true$$' build/drc_extra/botda.toml
	signoff run build/drc_extra/botda.toml --only drc --out $(DRC_EXTRA) -j $(DRC_EXTRA_CORES)

# Antenna ratios with only diodes over 0.16 um2 counted, on the final GDS of
# each level. Nets that cross a partition's edge are judged only here.
ANTENNA_CPUS ?= 10-11

antenna: antenna-fiber antenna-top

antenna-fiber: final-fiber
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(FIBER)/final.gds \
	  --top botda_fiber --out $(FIBER)/antenna

antenna-top: final-top
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds build/botda/final.gds \
	  --top botda --out build/botda/antenna

# Metal density of each level's GDS, from the kit's density deck. Fill is
# left to the chip, so the minimum-density rules are listed and any other
# rule that fires fails.
DENSITY      = build/density
DENSITY_CPUS ?= 13-14
DENSITY_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc

.PHONY: density

density: $(DENSITY)/botda.txt $(DENSITY)/botda_fiber.txt

$(DENSITY)/botda.txt: $(TOP)/final.gds
$(DENSITY)/botda_fiber.txt: $(FIBER)/final.gds

# The deck runs on a copy of the GDS, so that a layout rebuilt meanwhile
# cannot change under it. Its paths are absolute because KLayout takes a
# relative report path from the layout's folder. KLayout exits 0 even when
# the report cannot be saved, so the script checks the report itself. The
# text is written beside its target and moved only on a pass, so that a
# failure is run again.
$(DENSITY)/%.txt: scripts/density.py $(DENSITY_DECK)
	@mkdir -p $(@D)
	rm -f $@ $(DENSITY)/$*.lyrdb $(DENSITY)/$*.log
	cp $(filter %.gds,$^) $(DENSITY)/$*.gds
	taskset -c $(DENSITY_CPUS) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(DENSITY)/$*.gds) \
	  -rd topcell=$* -rd report=$(abspath $(DENSITY)/$*.lyrdb) -rd log=$(abspath $(DENSITY)/$*.log) \
	  -rd threads=2 -rd run_mode=deep -rd precheck_drc=false -rd density_sanity=false > /dev/null
	taskset -c $(DENSITY_CPUS) python3 scripts/density.py $(DENSITY)/$*.gds --top $* \
	  --report $(DENSITY)/$*.lyrdb --out $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# Every view of both levels in one folder, with a manifest. The parasitics
# and the slacks that the constraints are held to come from each level's
# last sign-off run, which must have judged the same files.
HANDOFF         = build/handoff
HANDOFF_WORK    = build/handoff_work
HANDOFF_CPUS   ?= 8-9
HANDOFF_RUN     = taskset -c $(HANDOFF_CPUS) python3 scripts/handoff.py --timer "$(TIMER)" \
                  --out $(HANDOFF) --work $(HANDOFF_WORK)
SIGNOFF_REPORTS = build/signoff/botda_fiber/report.json build/signoff/botda/report.json

.PHONY: handoff

handoff: final-fiber final-top $(FIBER_NETLIST) $(TOP_NETLIST) density $(SIGNOFF_REPORTS)
	$(HANDOFF_RUN) build
	sed -E '/^set_output_delay 4\.8000 .*-max .*\{m_axis_tvalid\}/s/^set_output_delay 4\.8000/set_output_delay 8.8000/' \
	  $(HANDOFF)/botda_func.sdc > $(HANDOFF_WORK)/botda_func_moved.sdc
	test "$$(grep -c '^set_output_delay 8.8000' $(HANDOFF_WORK)/botda_func_moved.sdc)" -eq 1
	@echo "A port delay moved by 4 ns must fail the comparison:"
	! $(HANDOFF_RUN) check --level botda --mode func --sdc $(HANDOFF_WORK)/botda_func_moved.sdc --corner slow

$(SIGNOFF_REPORTS) &:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-top

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The README's picture of the strip, drawn from the merged GDS with every
# level of the hierarchy, and each level's spare groups and reset tree drawn
# from its DEF, all committed
.PHONY: pictures

pictures: $(TOP)/final.gds $(TOP)/final.def $(FIBER)/final.def scripts/gds_picture.py scripts/def_picture.py
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/gds_picture.py -rd gds=$(TOP)/final.gds \
	  -rd png=doc/images/botda_strip.png -rd width=1400
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/def_picture.py -rd def=$(FIBER)/final.def \
	  -rd png=doc/images/botda_fiber_spares.png -rd width=900 \
	  -rd lefs="$(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEW)/lef/$(SRAM_NAME).lef"
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/def_picture.py -rd def=$(TOP)/final.def \
	  -rd png=doc/images/botda_spares.png -rd width=1400 \
	  -rd lefs="$(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEW)/lef/$(TOP_SRAM).lef $(FIBER)/botda_fiber.lef"

# ------------------------------------------------------------------------------
# Release 1.2
# ------------------------------------------------------------------------------
# The metal fix of the sample format, its checks and its hand-off. It reads
# settings of every section above, so it is included last.
include eco/eco.mk
include flow/botda13/release13.mk
include flow/botda14/release14.mk

# ------------------------------------------------------------------------------
# Release 2.0, the 115 MHz grade
# ------------------------------------------------------------------------------
include flow/botda_115/release20.mk
include flow/botda_sp/derivative.mk
include flow/botda_sp/checks.mk
include flow/botda_sp/top.mk
include tools/equivalence_sp.mk
include flow/botda_115/table.mk
include flow/botda_115/parser.mk

# ------------------------------------------------------------------------------
# Release 3.0, the single-port derivative
# ------------------------------------------------------------------------------
include tests/accum_sp/accum.mk
include tests/compare_sp/compare.mk
include tests/drain_mask/drain_mask.mk
