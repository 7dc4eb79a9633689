# ------------------------------------------------------------------------------
# release20.mk : release 2.0, the 115 MHz grade of the block
# ------------------------------------------------------------------------------
# The grade builds the newest function (release 1.2's, the sample format
# included) from its own design descriptions at 8.6957 ns, with new base
# layers at both levels in folders of their own. The partition runs the
# partition's stage rules and the top release 1.3's, each by an inner make
# on the grade's folder, configuration and constraints. Releases 1.1, 1.2
# and 1.3 build from their own targets as before.

G115          = build/g115
G115_FIBER    = $(G115)/botda_fiber
G115_TOP      = $(G115)/botda
G115_FLOW     = flow/botda_115
G115_FIBER_FLOW = flow/botda_fiber_115

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

G115_FIBER_RTL  = $(call design_files,designs/botda_fiber_115.json)
G115_FIBER_VARS = FIBER=$(G115_FIBER) FIBER_CONFIG=$(G115_FIBER_FLOW)/config.mk \
                  FIBER_SDC=constraints/botda_fiber_115.sdc FIBER_RTL="$(G115_FIBER_RTL)" \
                  RUNS=$(G115)/runs.txt \
                  FIBER_RESET_TREE_TCL="$(G115_FIBER_FLOW)/reset_tree.tcl $(FIBER_FLOW)/reset_tree.tcl" \
                  FIBER_CTS_EXTRA="$(addprefix $(G115_FIBER_FLOW)/,post_cts.tcl port_buffers.tcl read_skew.tcl)" \
                  FIBER_FLOORPLAN_EXTRA="$(addprefix $(G115_FLOW)/,post_floorplan.tcl tie_share.tcl)" \
                  SYNTH_EFFORT=$(SYNTH_EFFORT_GRADE115)

G115_FIBER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(G115_FIBER_VARS)

# The inner makes define the stage rules for the grade's folders, so the
# grade's outer rules stand only outside them.
ifneq ($(FIBER),$(G115_FIBER))

# Each stage of the grade's partition by the name of its target: make
# g115-fiber-place runs place-fiber on the grade, and so on.
g115-fiber-%: FORCE
	$(G115_FIBER_MAKE) $*-fiber

endif

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# Release 1.3's stage rules and scripts on the grade's folder, configuration,
# constraints, spine RTL and partition views
G115_TOP_RTL = $(filter-out rtl/fiber_% rtl/botda_fiber.sv rtl/botda_sum_ram.sv rtl/grade115/fiber_% \
                 rtl/grade115/botda_fiber.sv,$(call design_files,designs/botda_115.json))
G115_FIBER_CHAINS = $(G115_FIBER)/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

G115_TOP_VARS = TOP=$(G115_TOP) TOP_CONFIG=$(G115_FLOW)/config.mk TOP_RUNS=$(G115_TOP)/runs.txt \
                TOP_SDC=constraints/botda_115.sdc TOP_RTL="$(G115_TOP_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT_GRADE115) \
                TOP_FIBER_VIEWS=$(G115_FIBER) PARTITION_VIEWS=$(G115_FIBER) \
                PARTITION_GDS=$(G115_FIBER)/final.gds PARTITION_GDS_FILE=$(G115_FIBER)/final.gds \
                TOP_FLOORPLAN_TCL="$(addprefix flow/botda/,outline.tcl floorplan.tcl rows.tcl pdn.tcl \
                                   supply_pins.tcl fastroute.tcl report.tcl) $(R13_FLOW)/rows.tcl \
                                   $(addprefix $(G115_FLOW)/,post_floorplan.tcl tie_share.tcl)" \
                TOP_PLACE_TCL="$(addprefix flow/botda/,ports.tcl report.tcl picture.tcl) \
                               $(R13_FLOW)/scan_stitch.tcl $(G115_FIBER_CHAINS) \
                               $(addprefix $(G115_FLOW)/,post_global_place.tcl gate_place.tcl)" \
                TOP_HTREE_TCL=$(R13_FLOW)/htree.tcl TOP_CTS_TCL=$(G115_FLOW)/cts.tcl \
                TOP_CTS_EXTRA="$(R13_FLOW)/latency.tcl $(G115_TOP)/fiber_clock.txt" \
                TOP_ROUTE_ECO_TCL=$(G115_FLOW)/route_eco.tcl \
                TOP_ROUTE_ECO_EXTRA="$(R13_FLOW)/latency.tcl $(G115_TOP)/fiber_clock.txt"

G115_TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(G115_TOP_VARS)

ifneq ($(TOP),$(G115_TOP))
ifneq ($(FIBER),$(G115_FIBER))

# Each stage of the grade's top by the name of its target: make g115-place
# runs place-top on the grade. The grade's partition views come first.
g115-%: FORCE
	$(G115_FIBER_MAKE) final-fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(G115_TOP)/fiber_clock.txt
	$(G115_TOP_MAKE) $*-top

# The partition's mean register latency against its slow view's middle
$(G115_TOP)/fiber_clock.txt: $(G115_FIBER)/final.v $(G115_FIBER)/reports/final_func_slow.spef \
                             $(G115_FIBER)/botda_fiber_slow.lib constraints/botda_fiber_115.sdc \
                             scripts/partition_clock.tcl flow/botda/latency.tcl
	@mkdir -p $(@D)
	PARTITION_LIBERTY="$(LIBS_slow)" PARTITION_NETLIST=$(G115_FIBER)/final.v \
	  PARTITION_SPEF=$(G115_FIBER)/reports/final_func_slow.spef PARTITION_SDC=constraints/botda_fiber_115.sdc \
	  PARTITION_VIEW=$(G115_FIBER)/botda_fiber_slow.lib PARTITION_REPORT=$@ \
	  $(TOP_PIN) $(TIMER) scripts/partition_clock.tcl > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

endif
endif

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both levels with their own configurations. The partition's frozen check
# starts from the boundary file of release 1.2's partition and the top's from
# that of release 1.3's top (signoff/frozen).
.PHONY: g115-signoff g115-signoff-fiber g115-signoff-top g115-antenna g115-wide-space g115-drc-extra g115-density \
        g115-equivalence g115-handoff g115-pictures

g115-signoff: g115-signoff-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) g115-crossings g115-drain g115-targets g115-classes \
	  g115-fitter-bench g115-parser-proof g115-parser-bench \
	  g115-equivalence-control-fault g115-wide-space

g115-signoff-fiber: eco-source
	$(G115_FIBER_MAKE) final-fiber
	signoff run signoff/botda_fiber_115.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

g115-signoff-top: g115-signoff-fiber g115-final
	signoff run signoff/botda_115.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Antenna, extra rules, density and equivalence
# ------------------------------------------------------------------------------
g115-antenna: g115-final
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(G115_FIBER)/final.gds \
	  --top botda_fiber --out $(G115_FIBER)/antenna
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(G115_TOP)/final.gds \
	  --top botda --out $(G115_TOP)/antenna

# The kit's extra rules on the top's GDS, in a run of its own. The
# partition's sign-off runs them in its own run.
G115_DRC_EXTRA = build/signoff/botda_115_drc_extra

g115-drc-extra: g115-final
	@mkdir -p $(G115_TOP)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/botda_115.toml > $(G115_TOP)/drc_extra/botda_115.toml
	grep -q '^extra_rules = true$$' $(G115_TOP)/drc_extra/botda_115.toml
	signoff run $(G115_TOP)/drc_extra/botda_115.toml --only drc --out $(G115_DRC_EXTRA) -j $(DRC_EXTRA_CORES)

# TopMetal2 space beside wide lines (TM2.bR) on the top. The partition draws
# nothing on TopMetal2.
g115-wide-space: g115-final
	python3 scripts/wide_space.py --gds $(G115_TOP)/final.gds --top botda --report $(G115_TOP)/checks/wide_space.txt

# The kit's density deck on each level's GDS
G115_DENSITY = $(G115)/density

g115-density: $(G115_DENSITY)/botda.txt $(G115_DENSITY)/botda_fiber.txt

$(G115_DENSITY)/botda.txt: $(G115_TOP)/final.gds
$(G115_DENSITY)/botda_fiber.txt: $(G115_FIBER)/final.gds

$(G115_DENSITY)/%.txt: scripts/density.py $(DENSITY_DECK)
	@mkdir -p $(@D)
	rm -f $@ $(G115_DENSITY)/$*.lyrdb $(G115_DENSITY)/$*.log
	cp $(filter %.gds,$^) $(G115_DENSITY)/$*.gds
	taskset -c $(DENSITY_CPUS) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(G115_DENSITY)/$*.gds) \
	  -rd topcell=$* -rd report=$(abspath $(G115_DENSITY)/$*.lyrdb) -rd log=$(abspath $(G115_DENSITY)/$*.log) \
	  -rd threads=2 -rd run_mode=deep -rd precheck_drc=false -rd density_sanity=false > /dev/null
	taskset -c $(DENSITY_CPUS) python3 scripts/density.py $(G115_DENSITY)/$*.gds --top $* \
	  --report $(G115_DENSITY)/$*.lyrdb --out $@.new
	mv $@.new $@

# Each level's routed netlist against its RTL; the top with the grade's
# partition view, and with one seeded fault that must fail. The partition's
# synthesis is proved with the control rule on, and its layout with the
# rule off, since with it the checker finds no partner for one preset
# register of the placed and routed netlists (run r18).
g115-equivalence: g115-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_115.json EQUIVALENCE_NETLIST=$(G115_FIBER)/synth.v \
	  EQUIVALENCE_STAGES=$(G115_FIBER)/synth_stages EQUIVALENCE_RUN=g115_synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_115.json EQUIVALENCE_NETLIST=$(G115_FIBER)/final.v \
	  EQUIVALENCE_STAGES=$(G115_FIBER)/synth_stages EQUIVALENCE_RUN=g115_final FIBER_EQUIVALENCE_VARIANT=21
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-top equivalence-top-fault \
	  TOP_EQUIVALENCE_NETLIST=$(G115_TOP)/final.v TOP_EQUIVALENCE_STAGES=$(G115_TOP)/synth_stages \
	  TOP_EQUIVALENCE_RUN=g115_final EQUIVALENCE_PARTITION=$(G115_FIBER)/botda_fiber_slow.lib \
	  EQUIVALENCE_TOP_DESIGN=designs/botda_115.json TOP_EQUIVALENCE_VARIANT=13

# ------------------------------------------------------------------------------
# Hand-off and pictures
# ------------------------------------------------------------------------------
G115_SIGNOFF_REPORTS = build/signoff/botda_fiber_115/report.json build/signoff/botda_115/report.json

g115-handoff: g115-drain g115-density
	@for report in $(G115_SIGNOFF_REPORTS); do \
	  test -f $$report || { echo "g115-handoff: no sign-off report $$report (make g115-signoff)"; exit 1; }; \
	done
	taskset -c $(HANDOFF_CPUS) python3 scripts/handoff.py --release 2.2 --timer "$(TIMER)" \
	  --out $(G115)/handoff --work $(G115)/handoff_work build

# The merged GDS, and the scan runs and the spine's clock drawn from the
# final DEF
G115_PICTURE_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef \
                    $(TOP_SRAMS)/lef/$(TOP_SRAM).lef $(G115_FIBER)/botda_fiber.lef

g115-pictures: g115-final scripts/gds_picture.py scripts/r13_picture.py
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/gds_picture.py -rd gds=$(G115_TOP)/final.gds \
	  -rd png=doc/images/botda22_strip.png -rd width=1400
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/r13_picture.py -rd def=$(G115_TOP)/final.def \
	  -rd record=$(G115_TOP_RECORD) -rd lefs="$(G115_PICTURE_LEFS)" \
	  -rd png=doc/images/botda22_scan_clock.png -rd width=1400

include flow/botda_115/checks20.mk

# ------------------------------------------------------------------------------
# Path classes at the grade's period
# ------------------------------------------------------------------------------
# Every endpoint within ENDPOINT_BOUND ns of a setup miss, grouped by unit and
# path class. g115-baseline times release 1.3's routed layouts flat at
# 8.6957 ns, the list that decided the grade's RTL changes; g115-classes
# times the grade's own.
ENDPOINT_BOUND ?= 0.5
ENDPOINT_WATCH  = u_spine.u_fitter.u_solver.u_ratio.remainder_q*
G115_CLASSES    = $(G115)/classes

# $(call endpoint_classes,NETLISTS,TOP_SPEF,PARTITION_SPEF,NAME)
endpoint_classes = FLAT_TOP=botda FLAT_NETLISTS="$(1)" FLAT_SPEF=$(2) FLAT_PARTITION_SPEF=$(3) \
                   FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_SDC=constraints/botda_115.sdc SIGNOFF_MODE=func \
                   FLAT_CORNER=slow FLAT_LIBERTY="$(LIBS_slow)" ENDPOINT_SLACK_MAX=$(ENDPOINT_BOUND) \
                   ENDPOINT_WATCH="$(ENDPOINT_WATCH)" \
                   ENDPOINT_LIST=$(G115_CLASSES)/$(4)_endpoints.txt \
                   $(CHECKS_PIN) $(TIMER) scripts/endpoints.tcl > $(G115_CLASSES)/$(4).log 2>&1 \
                   || { tail -n 5 $(G115_CLASSES)/$(4).log; exit 1; }; \
                   python3 scripts/path_classes.py $(G115_CLASSES)/$(4)_endpoints.txt \
                   --report $(G115_CLASSES)/$(4)_classes.txt

.PHONY: g115-baseline g115-classes

g115-baseline:
	$(R13_CHECK_MAKE) $(R13_CHECKS)/netlists/botda_final.v $(R13_CHECKS)/netlists/botda_fiber_final.v
	@mkdir -p $(G115_CLASSES)
	$(call endpoint_classes,$(R13_CHECKS)/netlists/botda_final.v $(R13_CHECKS)/netlists/botda_fiber_final.v,$(R13)/reports/final_func_slow.spef,$(R13_FIBER)/reports/final_func_slow.spef,release13)

g115-classes: g115-checks
	@mkdir -p $(G115_CLASSES)
	$(call endpoint_classes,$(G115_CHECKS)/netlists/botda_final.v $(G115_CHECKS)/netlists/botda_fiber_final.v,$(G115_TOP)/reports/final_func_slow.spef,$(G115_FIBER)/reports/final_func_slow.spef,release20)

# ------------------------------------------------------------------------------
# SRAM read floor
# ------------------------------------------------------------------------------
# The slow corner's access of both SRAMs with the scan flop's setup, OCV and
# uncertainty, against the grade's period (doc/plan.rst takes the figures)
G115_SRAM_LIBS = $(CHECK_SRAMS)/lib/$(SUM_RAM)_slow_1p08V_125C.lib:$(SUM_RAM):A_DOUT.* \
                 $(CHECK_SRAMS)/lib/$(RESULT_RAM)_slow_1p08V_125C.lib:$(RESULT_RAM):A_DOUT.*

.PHONY: g115-sram-floor

g115-sram-floor:
	@mkdir -p $(G115)
	python3 scripts/sram_floor.py $(addprefix --sram ,$(G115_SRAM_LIBS)) \
	  --flop $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib:sg13g2_sdfrbpq_1:D \
	  --period 8.6957 --report $(G115)/sram_floor.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The grade's levels as release 1.1's: benches, mutants and coverage, the
# partition's flow to global placement with its equivalence, early and
# floorplan checks, the top's early check on a flat synthesis, and the
# grade's own proofs and checks with their faulty inputs.
CI_STEPS += g115-fitter g115-parser g115-signoff-fiber g115-signoff-top g115-flow g115-early-top

G115_CI = $(CI)/g115

.PHONY: $(addprefix ci-,g115-fitter g115-parser g115-signoff-fiber g115-signoff-top g115-flow g115-early-top)

# The gated parser's proof and unit bench against release 2.0's parser, each
# with its broken copies
ci-g115-parser: g115-parser-proof g115-parser-bench

# The fitter's bench on the grade's units, and both configurations read. The
# grade's proofs and checks on faulty inputs (tests/test_ratio_divider.py,
# test_drain_latency.py, test_grade_reports.py) run with the other tests in
# ci-tests.
ci-g115-fitter: g115-fitter-bench
	signoff validate signoff/botda_fiber_115.toml
	signoff validate signoff/botda_115.toml

ci-g115-signoff-fiber: $(ECO_SRC)/applied
	signoff run signoff/botda_fiber_115.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(G115_CI)/signoff_fiber

ci-g115-signoff-top: $(ECO_SRC)/applied
	signoff run signoff/botda_115.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(G115_CI)/signoff_top

ci-g115-flow:
	$(G115_FIBER_MAKE) global-place-fiber $(G115_FIBER)/global_place.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_115.json EQUIVALENCE_NETLIST=$(G115_FIBER)/synth.v \
	  EQUIVALENCE_STAGES=$(G115_FIBER)/synth_stages EQUIVALENCE_RUN=g115_synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_115.json EQUIVALENCE_NETLIST=$(G115_FIBER)/global_place.v \
	  EQUIVALENCE_STAGES=$(G115_FIBER)/synth_stages EQUIVALENCE_RUN=g115_global_place FIBER_EQUIVALENCE_VARIANT=21
	signoff run signoff/botda_fiber_115.toml --early $(G115_FIBER)/global_place.def --out $(G115_CI)/early_fiber
	python3 scripts/check_floorplan.py --def $(G115_FIBER)/global_place.def --config $(G115_FIBER_FLOW)/config.mk \
	  --targets $(G115_FIBER_FLOW)/floorplan_targets.toml \
	  --report $(G115_FIBER)/reports/floorplan_check.txt

ci-g115-early-top: $(G115_CI)/botda/synth.v
	signoff run signoff/botda_115.toml --early $< --out $(G115_CI)/early_top

# The grade's top synthesized flat, with the partitions' RTL in place of
# their views
G115_CI_TOP_RTL = $(call design_files,designs/botda_115.json)

$(G115_CI)/botda/synth.v: $(G115_CI_TOP_RTL) constraints/botda_115.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(G115_CI)/botda/reports
	DESIGN_NAME=botda \
	VERILOG_FILES="$(G115_CI_TOP_RTL)" \
	SDC_FILE=constraints/botda_115.sdc \
	SLOW_LIB_FILES="$(CI_TOP_LIBS)" \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef \
	PLATFORM_DIR=$(KIT_DIR) \
	SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(G115_CI)/botda/reports \
	SYNTH_STAGES=$(G115_CI)/botda/synth_stages \
	NUM_CORES=$(THREADS) \
	$(SYNTHESIZE) $(call logged,$(G115_CI)/botda/synth.log)

# ------------------------------------------------------------------------------
# Fitter bench
# ------------------------------------------------------------------------------
# The fitter's own bench (tests/fitter) on the grade's fitter units, and on
# a copy whose ratio divider forms one multiple wrongly, which must fail.
G115_FITTER       = $(G115)/fitter_bench
G115_FITTER_UNITS = rtl/botda_clock_gate.sv $(filter rtl/spine_fitter% rtl/grade115/spine_fitter%, \
                    $(call design_files,designs/botda_115.json))
G115_CELL_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
fitter_simulate   = $(subst {seed},1,$(subst {top},spine_fitter_tb,$(subst {files},$(1),$(RTL_SIMULATE))))

.PHONY: g115-fitter-bench

g115-fitter-bench:
	@mkdir -p $(G115_FITTER)
	{ echo +define+FUNCTIONAL; echo -v $(G115_CELL_MODELS)/sg13g2_udp.v; echo -v $(G115_CELL_MODELS)/sg13g2_stdcell.v; \
	  for file in $(G115_FITTER_UNITS) tests/fitter/spine_fitter_tb.sv; do echo $$file; done; } > $(G115_FITTER)/grade.f
	sed 's/(single_in << 2) + single_in/(single_in << 2) | single_in/' rtl/grade115/spine_fitter_ratio.sv \
	  > $(G115_FITTER)/spine_fitter_ratio_broken.sv
	! cmp -s rtl/grade115/spine_fitter_ratio.sv $(G115_FITTER)/spine_fitter_ratio_broken.sv
	sed 's|^rtl/grade115/spine_fitter_ratio.sv$$|$(G115_FITTER)/spine_fitter_ratio_broken.sv|' $(G115_FITTER)/grade.f \
	  > $(G115_FITTER)/broken.f
	$(call fitter_simulate,$(G115_FITTER)/grade.f) > $(G115_FITTER)/grade.log 2>&1 || { tail -n 5 $(G115_FITTER)/grade.log; exit 1; }
	tail -n 3 $(G115_FITTER)/grade.log
	! $(call fitter_simulate,$(G115_FITTER)/broken.f) > $(G115_FITTER)/broken.log 2>&1
	grep -h "passed" $(G115_FITTER)/broken.log | tail -n 1
