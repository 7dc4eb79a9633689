# ------------------------------------------------------------------------------
# eco.mk : release 1.2, sample format change in metal
# ------------------------------------------------------------------------------

ECO          = build/eco
ECO_SRC      = $(ECO)/src
ECO_FIBER    = $(ECO)/botda_fiber
ECO_TOP      = $(ECO)/botda
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_SOURCES  = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/make_cases.py))

# Paths of the patched copy, as the design descriptions give them
ECO_FIBER_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/botda_fiber_eco.json'))['files']))")

.PHONY: eco-source eco-synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
# The frozen RTL, benches and model are copied and the patches applied to the
# copy, so that release 1.1 builds from the tree as it stands.
$(eval $(call stamp,eco_source,$(ECO_SOURCES) $(ECO_PATCHES),eco))

eco-source: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_source.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/make_cases.py $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The same script and settings as release 1.1, into a folder of its own. Its
# netlist is what the changed layout is proved against.
eco-synth: $(ECO_FIBER)/synth.v

# The inner make of the patched synthesis defines the partition's own rules
# for the same folder, so the fix's rules stand only outside it.
ifneq ($(FIBER),$(ECO_FIBER))

$(ECO_FIBER)/synth.v: $(ECO_SRC)/applied FORCE
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FIBER=$(ECO_FIBER) \
	  FIBER_RTL="$(ECO_FIBER_RTL)" $@

# ------------------------------------------------------------------------------
# Partition: connections, route and final database
# ------------------------------------------------------------------------------
# The fix starts from release 1.1's final database and changes only
# connections and metal. Wire on Metal5 and the top metals stays as drawn, so
# the route keeps its new wire at Metal4 and below.
ECO_FIBER_RESULTS  = $(ECO_FIBER)/layout/results/ihp-sg13g2/botda_fiber/base
ECO_FIBER_LOGS     = $(ECO_FIBER)/logs
ECO_FIBER_REPORTS  = $(ECO_FIBER)/reports
ECO_HELD_LAYERS    = Metal5 TopMetal1 TopMetal2
ECO_HELD_VIAS      = Via4 TopVia1 TopVia2
ECO_TOP_LAYER      = Metal4
ECO_BLOCKED_LAYERS = Metal5 Via4
ECO_BLOCK_MARGIN   = 370
ECO_VIA_MARGIN     = 600
ECO_ROUTE_SEED     = 0

# The chain record of release 1.1, which the checks below name otherwise
ECO_CHAINS_START = $(FIBER)/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

# $(call eco_flow,TARGETS): the stock flow's targets in the fix's own folder
eco_flow   = $(call layout_flow,$(FIBER_CONFIG),WORK_HOME=$(ECO_FIBER)/layout $(1))
eco_script = $(call eco_flow,run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2))

ECO_EDIT_INPUTS = $(FIBER_RESULTS)/6_final.odb $(FIBER_RESULTS)/6_final.sdc $(FIBER)/final.def $(ECO_CHAINS_START) \
                  $(FIBER_CONFIG) tools/tools.mk scripts/eco_routes.py \
                  $(addprefix $(FIBER_FLOW)/,stage.tcl eco_format.tcl)

.PHONY: eco-edit-fiber eco-route-fiber eco-final-fiber eco-views-fiber

eco-edit-fiber:  $(ECO_FIBER)/eco_pruned.def
eco-route-fiber: $(ECO_FIBER)/eco_routed.def
eco-final-fiber: $(ECO_FIBER)/final.def
eco-views-fiber: $(ECO_FIBER)/botda_fiber.lef

$(eval $(call stamp,eco_edit,$(ECO_EDIT_INPUTS),$(THREADS) $(ECO_HELD_LAYERS) $(ECO_HELD_VIAS) $(ECO_BLOCKED_LAYERS) $(ECO_BLOCK_MARGIN) $(ECO_VIA_MARGIN),$(FIBER)/final.def))

# The edit's list of touched nets, with the pins that each lost and kept,
# drives the cut-back of their wires.
$(ECO_FIBER)/eco_pruned.def: $(STAMPS)/eco_edit.sha256
	@mkdir -p $(ECO_FIBER_RESULTS) $(ECO_FIBER_LOGS) $(ECO_FIBER_REPORTS)
	python3 scripts/eco_routes.py held --def $(FIBER)/final.def --layers $(ECO_HELD_LAYERS) \
	  --vias $(ECO_HELD_VIAS) --out $(ECO_FIBER)/held_nets.txt
	cp $(FIBER_RESULTS)/6_final.odb $(ECO_FIBER_RESULTS)/6_0_start.odb
	cp $(FIBER_RESULTS)/6_final.sdc $(ECO_FIBER_RESULTS)/6_0_start.sdc
	STAGE_INPUT=6_0_start.odb STAGE_SDC=6_0_start.sdc STAGE_OUTPUT=6_0_eco_edit.odb \
	  STAGE_SCRIPT=$(FIBER_FLOW)/eco_format.tcl ECO_TAPS=4 \
	  ECO_HELD_NETS=$(abspath $(ECO_FIBER))/held_nets.txt ECO_NETS=$(abspath $(ECO_FIBER))/eco_nets.txt \
	  ECO_REPORT=$(abspath $(ECO_FIBER_REPORTS))/eco_edit.txt \
	  ECO_CHAINS_IN=$(abspath $(ECO_CHAINS_START)) ECO_CHAINS_OUT=$(abspath $(ECO_FIBER))/scan_chains.txt \
	  $(FIBER_PIN) $(call eco_script,$(FIBER_FLOW)/stage.tcl,eco_edit) $(call logged,$(ECO_FIBER_LOGS)/eco_edit.log)
	ODB_FILE=$(ECO_FIBER_RESULTS)/6_0_eco_edit.odb DEF_FILE=$(ECO_FIBER)/eco_edit.def \
	  $(FIBER_PIN) $(call eco_script,$(FLOW_HOME)/scripts/write_def.tcl,eco_edit_def) > /dev/null
	python3 scripts/eco_routes.py prune --def $(ECO_FIBER)/eco_edit.def --nets $(ECO_FIBER)/eco_nets.txt \
	  --layers $(ECO_HELD_LAYERS) --vias $(ECO_HELD_VIAS) --out $@.new --report $(ECO_FIBER_REPORTS)/eco_prune.txt \
	  --blockages $(ECO_FIBER)/eco_blockages.txt --block $(ECO_BLOCKED_LAYERS) --margin $(ECO_BLOCK_MARGIN) \
	  --via-margin $(ECO_VIA_MARGIN)
	mv $@.new $@

$(eval $(call stamp,eco_route,$(ECO_FIBER)/eco_pruned.def $(ECO_FIBER)/eco_nets.txt $(ECO_FIBER)/eco_blockages.txt $(FIBER_CONFIG) tools/tools.mk \
  $(FIBER_FLOW)/eco_route.tcl $(FIBER_FLOW)/eco_check.tcl $(FIBER_FLOW)/fastroute.tcl,$(THREADS) $(ECO_TOP_LAYER) $(ECO_ROUTE_SEED),$(ECO_FIBER)/eco_pruned.def))

$(ECO_FIBER)/eco_routed.def: $(STAMPS)/eco_route.sha256
	ECO_DEF=$(abspath $(ECO_FIBER))/eco_pruned.def ECO_NETS=$(abspath $(ECO_FIBER))/eco_nets.txt \
	  ECO_BLOCKAGES=$(abspath $(ECO_FIBER))/eco_blockages.txt \
	  ECO_TOP_LAYER=$(ECO_TOP_LAYER) ECO_ROUTE_SEED=$(ECO_ROUTE_SEED) ECO_ROUTED_DEF=$(abspath $(ECO_FIBER))/eco_router.def \
	  $(FIBER_PIN) $(call eco_script,$(FIBER_FLOW)/eco_route.tcl,eco_route) $(call logged,$(ECO_FIBER_LOGS)/eco_route.log)
	python3 scripts/eco_routes.py restore --pruned $(ECO_FIBER)/eco_pruned.def --def $(ECO_FIBER)/eco_router.def \
	  --nets $(ECO_FIBER)/eco_nets.txt --layers $(ECO_HELD_LAYERS) --vias $(ECO_HELD_VIAS) \
	  --out $(ECO_FIBER)/eco_restored.def --report $(ECO_FIBER_REPORTS)/eco_restore.txt
	ECO_DEF=$(abspath $(ECO_FIBER))/eco_restored.def ECO_DRC_REPORT=$(abspath $(ECO_FIBER_REPORTS))/eco_route_drc.rpt \
	  $(FIBER_PIN) $(call eco_script,$(FIBER_FLOW)/eco_check.tcl,eco_check) $(call logged,$(ECO_FIBER_LOGS)/eco_check.log)
	cp $(ECO_FIBER_RESULTS)/6_0_start.sdc $(ECO_FIBER_RESULTS)/6_1_fill.sdc
	python3 scripts/eco_routes.py compare --before $(FIBER)/final.def --def $(ECO_FIBER)/eco_restored.def \
	  --layers $(ECO_HELD_LAYERS) --vias $(ECO_HELD_VIAS) --out $(ECO_FIBER_REPORTS)/eco_layers.txt
	cp $(ECO_FIBER)/eco_restored.def $@

# $(call eco_report,STAGE,NAME): timing and size of the fixed partition
eco_report = REPORT_STAGE=$(1) REPORT_NAME=$(2) REPORT_PARASITICS=extracted REPORT_DIR=$(abspath $(ECO_FIBER_REPORTS)) \
             REPORT_RUNS=$(abspath $(ECO)/runs.txt) REPORT_SOURCE=$$(sha256sum $(ECO_FIBER)/synth.v | cut -c1-12) \
             REPORT_NOTE="$(RUN_NOTE)" \
             $(FIBER_PIN) $(call eco_script,$(FIBER_FLOW)/report.tcl,report_$(2)) \
             $(call logged,$(ECO_FIBER_LOGS)/report_$(2).log)

$(eval $(call stamp,eco_final,$(ECO_FIBER)/eco_routed.def $(ECO_FIBER_RESULTS)/6_1_fill.odb $(FIBER_CONFIG) tools/tools.mk \
  $(addprefix $(FIBER_FLOW)/,report.tcl picture.tcl gds_dates.py),$(THREADS),$(ECO_FIBER)/eco_routed.def $(ECO_FIBER)/synth.v))

$(ECO_FIBER)/final.def: $(STAMPS)/eco_final.sha256
	cp $(ECO_FIBER_RESULTS)/6_1_fill.sdc $(ECO_FIBER_RESULTS)/6_final.sdc
	$(FIBER_PIN) $(call eco_flow,do-6_report) $(call logged,$(ECO_FIBER_LOGS)/final.log)
	$(FIBER_PIN) $(call eco_flow,do-gds) $(call logged,$(ECO_FIBER_LOGS)/gds.log)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(call eco_report,6_final,final_$$mode); \
	done
	cp $(ECO_FIBER_RESULTS)/6_final.v $(ECO_FIBER)/final.v
	python3 $(FIBER_FLOW)/gds_dates.py $(ECO_FIBER_RESULTS)/6_final.gds $(ECO_FIBER)/final.gds
	cp $(ECO_FIBER_RESULTS)/6_final.def $@
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(FIBER_LEFS)" DEF_FILE=$@ IMAGE_FILE=$(ECO_FIBER)/final.png \
	  $(FIBER_PIN) openroad -no_init -no_splash -exit $(FIBER_FLOW)/picture.tcl $(call logged,$(ECO_FIBER_LOGS)/final_picture.log)

$(ECO_FIBER)/final.gds $(ECO_FIBER)/final.v: $(ECO_FIBER)/final.def

# Timing views, one corner a session, and the abstract. The abstract must
# equal release 1.1's, and it is written in another order of pins, so the
# comparison is by pin and 1.1's file is kept.
ECO_VIEWS_SDC = $(ECO_FIBER)/views/botda_fiber_views.sdc

$(eval $(call stamp,eco_views,$(ECO_FIBER)/final.def $(FIBER_SDC) $(FIBER_CONFIG) tools/tools.mk \
  $(FIBER_FLOW)/views.tcl,$(THREADS),$(ECO_FIBER)/final.def))

$(ECO_FIBER)/botda_fiber.lef: $(STAMPS)/eco_views.sha256 $(FIBER)/botda_fiber.lef
	@mkdir -p $(ECO_FIBER)/views
	grep -v set_driving_cell $(FIBER_SDC) > $(ECO_VIEWS_SDC)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO_FIBER)/views) VIEW_CONSTRAINTS=$(ECO_VIEWS_SDC) \
	    $(FIBER_PIN) $(call eco_flow,run RUN_SCRIPT=$(FIBER_FLOW)/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) $(call logged,$(ECO_FIBER_LOGS)/views_$$corner.log); \
	done
	cp $(ECO_FIBER)/views/botda_fiber_slow.lib $(ECO_FIBER)/views/botda_fiber_typ.lib \
	   $(ECO_FIBER)/views/botda_fiber_fast.lib $(ECO_FIBER)
	python3 scripts/lef_compare.py $(FIBER)/botda_fiber.lef $(ECO_FIBER)/views/botda_fiber.lef \
	  > $(ECO_FIBER_REPORTS)/lef_compare.txt
	cp $(FIBER)/botda_fiber.lef $@

# ------------------------------------------------------------------------------
# Top: release 1.1's database with the fixed partition
# ------------------------------------------------------------------------------
# The top keeps its own database, netlist and parasitics. Its GDS is merged
# again with the fixed partition's, and its reports read the partition's new
# timing views. The top is not synthesized again, since its synthesis reads
# only the partition's timing view.
ECO_TOP_RESULTS = $(ECO_TOP)/layout/results/ihp-sg13g2/botda/base
ECO_TOP_LOGS    = $(ECO_TOP)/logs
ECO_TOP_REPORTS = $(ECO_TOP)/reports

eco_top_flow   = $(call layout_flow,$(TOP_CONFIG),WORK_HOME=$(ECO_TOP)/layout PARTITION_VIEWS=$(ECO_FIBER) \
                 PARTITION_GDS=$(ECO_FIBER)/final.gds $(1))
eco_top_report = REPORT_STAGE=6_final REPORT_NAME=$(1) REPORT_PARASITICS=extracted \
                 REPORT_DIR=$(abspath $(ECO_TOP_REPORTS)) REPORT_RUNS=$(abspath $(ECO)/runs_top.txt) \
                 REPORT_SOURCE=$$(sha256sum $(TOP)/synth.v | cut -c1-12) REPORT_NOTE="$(RUN_NOTE)" \
                 TREE_EXTRACT_ARGS="$(TOP_TREE_EXTRACT)" \
                 $(TOP_PIN) $(call eco_top_flow,run RUN_SCRIPT=$(TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=report_$(1)) \
                 $(call logged,$(ECO_TOP_LOGS)/report_$(1).log)

.PHONY: eco-top eco

eco-top: $(ECO_TOP)/final.def
eco:     eco-views-fiber eco-top

ECO_TOP_INPUTS = $(addprefix $(TOP_RESULTS)/6_final.,odb sdc spef) $(TOP)/final.def $(TOP)/final.v $(TOP)/botda.lef \
                 $(ECO_FIBER)/final.gds $(ECO_FIBER)/botda_fiber.lef \
                 $(addprefix $(ECO_FIBER)/botda_fiber_,slow.lib typ.lib fast.lib) \
                 $(TOP_CONFIG) tools/tools.mk tools/botda.mk $(addprefix $(TOP_FLOW)/,report.tcl gds_cells.py) \
                 flow/botda_fiber/gds_dates.py flow/botda_fiber/views.tcl scripts/lef_compare.py

$(eval $(call stamp,eco_top,$(ECO_TOP_INPUTS),$(THREADS),$(TOP)/final.def $(TOP)/botda.lef $(ECO_FIBER)/botda_fiber.lef))

$(ECO_TOP)/final.def: $(STAMPS)/eco_top.sha256
	@mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_LOGS) $(ECO_TOP_REPORTS) $(ECO_TOP)/layout/logs/ihp-sg13g2/botda/base
	cp $(addprefix $(TOP_RESULTS)/6_final.,odb sdc def spef) $(ECO_TOP_RESULTS)/
	$(TOP_PIN) $(call eco_top_flow,do-gds) $(call logged,$(ECO_TOP_LOGS)/gds.log)
	$(TOP_PIN) klayout -b -r $(TOP_FLOW)/gds_cells.py -rd gds=$(ECO_TOP_RESULTS)/6_final.gds \
	  -rd top=botda -rd report=$(abspath $(ECO_TOP_REPORTS))/final_gds_cells.txt \
	  -rd sources="$(TOP_KIT)/gds/sg13g2_stdcell.gds $(TOP_SRAMS)/gds/$(TOP_SRAM).gds $(ECO_FIBER)/final.gds" \
	  $(call logged,$(ECO_TOP_LOGS)/gds_cells.log)
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(call eco_top_report,final_$$mode); \
	done
	@mkdir -p $(ECO_TOP)/views
	grep -v set_driving_cell $(TOP_SDC) > $(ECO_TOP)/views/botda_views.sdc
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO_TOP)/views) VIEW_CONSTRAINTS=$(ECO_TOP)/views/botda_views.sdc \
	    $(TOP_PIN) $(call eco_top_flow,run RUN_SCRIPT=flow/botda_fiber/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner) $(call logged,$(ECO_TOP_LOGS)/views_$$corner.log); \
	done
	cp $(addprefix $(ECO_TOP)/views/botda_,slow.lib typ.lib fast.lib) $(ECO_TOP)
	python3 scripts/lef_compare.py $(TOP)/botda.lef $(ECO_TOP)/views/botda.lef > $(ECO_TOP_REPORTS)/lef_compare.txt
	cp $(TOP)/botda.lef $(ECO_TOP)/botda.lef
	cp $(TOP)/final.v $(ECO_TOP)/final.v
	python3 flow/botda_fiber/gds_dates.py $(ECO_TOP_RESULTS)/6_final.gds $(ECO_TOP)/final.gds
	cp $(TOP)/final.def $@

$(ECO_TOP)/final.gds $(ECO_TOP)/final.v $(ECO_TOP)/botda.lef: $(ECO_TOP)/final.def

# ------------------------------------------------------------------------------
# Antennas and the extra DRC rules
# ------------------------------------------------------------------------------
# The strict antenna deck on both fixed GDS files, and the top's DRC with the
# kit's extra rules on the reassembled GDS, in a run of its own.
ECO_DRC_EXTRA = build/signoff/botda_eco_drc_extra

.PHONY: eco-antenna eco-antenna-fiber eco-antenna-top eco-drc-extra-top

eco-antenna: eco-antenna-fiber eco-antenna-top

eco-antenna-fiber: eco-final-fiber
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(ECO_FIBER)/final.gds \
	  --top botda_fiber --out $(ECO_FIBER)/antenna

eco-antenna-top: eco-top
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(ECO_TOP)/final.gds \
	  --top botda --out $(ECO_TOP)/antenna

eco-drc-extra-top: eco-top
	@mkdir -p $(ECO)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/botda_eco.toml > $(ECO)/drc_extra/botda_eco.toml
	grep -q '^extra_rules = true$$' $(ECO)/drc_extra/botda_eco.toml
	signoff run $(ECO)/drc_extra/botda_eco.toml --only drc --out $(ECO_DRC_EXTRA) -j $(DRC_EXTRA_CORES)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The fixed partition with its used spares in dark red, the other spares in
# pale red and the rerouted nets' wires in blue, committed with the README.
.PHONY: eco-pictures

eco-pictures: eco-final-fiber scripts/eco_picture.py
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/eco_picture.py -rd def=$(ECO_FIBER)/final.def \
	  -rd nets=$(ECO_FIBER_REPORTS)/eco_layers.txt -rd used=$(ECO_FIBER_REPORTS)/eco_edit.txt \
	  -rd png=doc/images/botda_fiber_eco.png -rd width=900 \
	  -rd lefs="$(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEW)/lef/$(SRAM_NAME).lef"

# ------------------------------------------------------------------------------
# Density and hand-off
# ------------------------------------------------------------------------------
# The kit's density deck on the fixed GDS of both levels, as for release 1.1,
# and the hand-off folder of release 1.2 from the fix's sign-off runs.
ECO_DENSITY = $(ECO)/density
ECO_HANDOFF = $(ECO)/handoff
ECO_SIGNOFF_REPORTS = build/signoff/botda_fiber_eco/report.json build/signoff/botda_eco/report.json

.PHONY: eco-density eco-handoff

eco-density: $(ECO_DENSITY)/botda.txt $(ECO_DENSITY)/botda_fiber.txt

$(ECO_DENSITY)/botda.txt: $(ECO_TOP)/final.gds scripts/density.py $(DENSITY_DECK)
$(ECO_DENSITY)/botda_fiber.txt: $(ECO_FIBER)/final.gds scripts/density.py $(DENSITY_DECK)

$(ECO_DENSITY)/%.txt:
	@mkdir -p $(@D)
	rm -f $@ $(ECO_DENSITY)/$*.lyrdb $(ECO_DENSITY)/$*.log
	cp $(filter %.gds,$^) $(ECO_DENSITY)/$*.gds
	taskset -c $(DENSITY_CPUS) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(ECO_DENSITY)/$*.gds) \
	  -rd topcell=$* -rd report=$(abspath $(ECO_DENSITY)/$*.lyrdb) -rd log=$(abspath $(ECO_DENSITY)/$*.log) \
	  -rd threads=2 -rd run_mode=deep -rd precheck_drc=false -rd density_sanity=false > /dev/null
	taskset -c $(DENSITY_CPUS) python3 scripts/density.py $(ECO_DENSITY)/$*.gds --top $* \
	  --report $(ECO_DENSITY)/$*.lyrdb --out $@.new
	mv $@.new $@

.PHONY: eco-signoff eco-signoff-fiber eco-signoff-top

eco-signoff: eco-signoff-fiber eco-signoff-top

eco-signoff-fiber: eco-views-fiber eco-source
	signoff run signoff/botda_fiber_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-signoff-top: eco-signoff-fiber eco-top
	signoff run signoff/botda_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

ECO_HANDOFF_RUN = taskset -c $(HANDOFF_CPUS) python3 scripts/handoff.py --release 1.2 --timer "$(TIMER)" \
                  --out $(ECO_HANDOFF) --work $(ECO)/handoff_work

eco-handoff: eco-checks eco-density $(ECO_SIGNOFF_REPORTS)
	$(ECO_HANDOFF_RUN) build

$(ECO_SIGNOFF_REPORTS) &:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-signoff

# ------------------------------------------------------------------------------
# Checks of the fixed layouts
# ------------------------------------------------------------------------------
# The project's scan shift, four-state and flat timing checks, run on the
# fixed partition in all four places and the top as release 1.1 drew it, and
# the fixed netlist proved equal to the patched RTL through its synthesized
# netlist.
ECO_CHECKS = $(ECO)/checks
ECO_CHECK_VARS = CHECKS=$(ECO_CHECKS) FIBER_FINAL_DEF=$(ECO_FIBER)/final.def TOP_FINAL_DEF=$(ECO_TOP)/final.def \
                 FIBER_VIEW_LEF=$(ECO_FIBER)/botda_fiber.lef FIBER_CHAIN_RECORD=$(ECO_FIBER)/scan_chains.txt \
                 FIBER_SPEF_slow=$(ECO_FIBER_REPORTS)/final_func_slow.spef \
                 FIBER_SPEF_fast=$(ECO_FIBER_REPORTS)/final_func_fast.spef \
                 FIBER_SPEF_typ=$(ECO_FIBER_REPORTS)/final_func.spef
ECO_FIBER_NETLIST = $(ECO_CHECKS)/netlists/botda_fiber_final.v

# The leaves that the new register joined, before and after, from the edit's
# report
ECO_LEAVES = $(ECO_CHECKS)/leaves
eco_nets_before = $$(sed -n 's/^.* leaf before: \([^ ]*\) .*/\1/p; s/^fanout: \([^ ]*\) had .*/\1/p' \
                  $(ECO_FIBER_REPORTS)/eco_edit.txt)
eco_nets_added  = $$(sed -n 's/^fanout: .* moved to \([^ ]*\)$$/\1/p; s/^.* leaf after: .* and \([^ ]*\) (.*/\1/p' \
                  $(ECO_FIBER_REPORTS)/eco_edit.txt)
eco_leaves = FLAT_TOP=botda_fiber FLAT_NETLISTS=$(1) FLAT_SPEF=$(2) FLAT_SDC=constraints/botda_fiber.sdc \
             SIGNOFF_MODE=$(6) FLAT_CORNER=$(3) FLAT_LIBERTY="$(LIBS_$(3))" FLAT_REPORT=$(4) LEAF_NETS="$(5)" \
             $(CHECKS_PIN) $(TIMER) scripts/eco_leaves.tcl > $(4:.txt=.log) 2>&1

.PHONY: eco-checks eco-leaves

eco-checks: eco-views-fiber eco-top eco-source
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_CHECK_VARS) \
	  check-scan check-scan-top check-flat-timing
	$(CHECKS_PIN) python3 tests/xcheck/xcheck.py --design designs/botda_fiber_eco.json \
	  --bench tests/xcheck/botda_fiber_xcheck_tb.sv --netlist $(ECO_FIBER_NETLIST) --work $(ECO_CHECKS)/xcheck_gates
	$(CHECKS_PIN) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber-eco \
	  ECO_NETLIST=$(ECO_FIBER)/final.v

eco-leaves: eco-views-fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_CHECK_VARS) $(ECO_FIBER_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(ECO_LEAVES)
	@status=0; before="$(eco_nets_before)"; added="$(eco_nets_added)"; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call eco_leaves,$(FIBER_NETLIST),$(FIBER_SPEF_$(corner)),$(corner),$(ECO_LEAVES)/before_$(mode)_$(corner).txt,$$before,$(mode)) || status=1; \
	  $(call eco_leaves,$(ECO_FIBER_NETLIST),$(ECO_FIBER_REPORTS)/final_func_$(corner).spef,$(corner),$(ECO_LEAVES)/after_$(mode)_$(corner).txt,$$before $$added,$(mode)) || status=1;)) \
	tail -n 1 $(ECO_LEAVES)/*.txt; exit $$status

endif

# ------------------------------------------------------------------------------
# Patched benches
# ------------------------------------------------------------------------------
include eco/bench.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Release 1.2's patched benches and model, the mutants of its new RTL lines,
# and its sign-off benches beside those of release 1.1
.PHONY: ci-eco-bench ci-eco-mutants ci-eco-signoff-fiber ci-eco-signoff-top

# CI runs its steps one at a time, on the cores that the partition's flow
# takes elsewhere.
ci-eco-bench:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_BENCH_CPUS=$(FIBER_CPUS) eco-bench

ci-eco-mutants:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_BENCH_CPUS=$(FIBER_CPUS) \
	  eco-mutants eco-mutants-selftest

ci-eco-signoff-fiber: $(ECO_SRC)/applied
	signoff run signoff/botda_fiber_eco.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage

ci-eco-signoff-top: $(ECO_SRC)/applied
	signoff run signoff/botda_eco.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage
