# ------------------------------------------------------------------------------
# release14.mk : release 1.4, both levels laid out anew at 105 MHz
# ------------------------------------------------------------------------------
# Release 1.4 carries the repaired drain schedule, which changes the RTL of
# both levels. The partition is laid out from the RTL with the sample format
# (the patched sources that release 1.2 made in metal) by release 1.1's
# partition flow, and the top by release 1.3's top flow on that partition.
# Each has a folder of its own under build/botda14.

R14       = build/botda14
R14_FIBER = $(R14)/botda_fiber
R14_TOP   = $(R14)/botda

R14_FIBER_VARS = FIBER=$(R14_FIBER) FIBER_CONFIG=flow/botda14/fiber_config.mk FIBER_RTL="$(ECO_FIBER_RTL)" \
                 FIBER_CTS_EXTRA="flow/botda14/post_cts.tcl flow/botda_fiber_115/port_buffers.tcl" \
                 RUNS=$(R14)/runs.txt
R14_FIBER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R14_FIBER_VARS)

R14_FIBER_CHAINS = $(R14_FIBER)/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

R14_TOP_VARS = TOP=$(R14_TOP) TOP_CONFIG=flow/botda14/config.mk TOP_RUNS=$(R14_TOP)/runs.txt \
               TOP_FIBER_VIEWS=$(R14_FIBER) PARTITION_VIEWS=$(R14_FIBER) \
               PARTITION_GDS=$(R14_FIBER)/final.gds PARTITION_GDS_FILE=$(R14_FIBER)/final.gds \
               TOP_FLOORPLAN_TCL="$(addprefix flow/botda/,outline.tcl floorplan.tcl rows.tcl pdn.tcl \
                                  supply_pins.tcl fastroute.tcl report.tcl) $(R13_FLOW)/rows.tcl" \
               TOP_PLACE_TCL="$(addprefix flow/botda/,ports.tcl report.tcl picture.tcl) \
                              $(R13_FLOW)/scan_stitch.tcl $(R14_FIBER_CHAINS)" \
               TOP_HTREE_TCL=$(R13_FLOW)/htree.tcl TOP_CTS_TCL=$(R13_FLOW)/cts.tcl \
               TOP_CTS_EXTRA="$(R13_FLOW)/latency.tcl $(R14_TOP)/fiber_clock.txt" \
               TOP_ROUTE_ECO_TCL=$(R13_FLOW)/route_eco.tcl \
               TOP_ROUTE_ECO_EXTRA="$(R13_FLOW)/latency.tcl $(R14_TOP)/fiber_clock.txt"

R14_TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R14_TOP_VARS)

# Release 1.3's checks with release 1.4's folders
R14_CHECK_VARS = R13=$(R14_TOP) R13_FIBER=$(R14_FIBER) R13_FIBER_RECORD=$(R14_FIBER_CHAINS) \
                 R13_IR=build/signoff/botda14/ir R13_SIGNOFF=build/signoff/botda14
R14_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R14_CHECK_VARS)

.PHONY: r14-signoff r14-signoff-fiber r14-signoff-top r14-checks r14-targets r14-crossings r14-drain \
        r14-equivalence r14-antenna r14-wide-space r14-density r14-handoff r14-pictures r14-boundary

# The inner makes define the stage rules for release 1.4's folders, so the
# outer rules stand only outside them.
ifneq ($(FIBER),$(R14_FIBER))
ifneq ($(TOP),$(R14_TOP))

# Each stage by the name of its target: make r14-fiber-place runs
# place-fiber on release 1.4's partition, and make r14-place runs place-top
# on its top after the partition's views.
r14-fiber-%: $(ECO_SRC)/applied FORCE
	$(R14_FIBER_MAKE) $*-fiber

r14-%: $(ECO_SRC)/applied FORCE
	$(R14_FIBER_MAKE) final-fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R14_TOP)/fiber_clock.txt
	$(R14_TOP_MAKE) $*-top

# The partition's mean register latency against its slow view's middle
$(R14_TOP)/fiber_clock.txt: $(R14_FIBER)/final.v $(R14_FIBER)/reports/final_func_slow.spef \
                            $(R14_FIBER)/botda_fiber_slow.lib constraints/botda_fiber.sdc \
                            scripts/partition_clock.tcl flow/botda/latency.tcl
	@mkdir -p $(@D)
	PARTITION_LIBERTY="$(LIBS_slow)" PARTITION_NETLIST=$(R14_FIBER)/final.v \
	  PARTITION_SPEF=$(R14_FIBER)/reports/final_func_slow.spef PARTITION_SDC=constraints/botda_fiber.sdc \
	  PARTITION_VIEW=$(R14_FIBER)/botda_fiber_slow.lib PARTITION_REPORT=$@ \
	  $(TOP_PIN) $(TIMER) scripts/partition_clock.tcl > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# Both frozen checks start from the boundary files of release 1.2's partition
# and release 1.3's top (signoff/frozen), so no earlier release is built.
r14-signoff: r14-signoff-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r14-checks r14-crossings r14-targets r14-drain \
	  r14-wide-space

r14-signoff-fiber: $(ECO_SRC)/applied
	$(R14_FIBER_MAKE) final-fiber
	signoff run signoff/botda_fiber14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

r14-signoff-top: r14-signoff-fiber r14-final
	signoff run signoff/botda14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Checks of the routed layouts
# ------------------------------------------------------------------------------
# Chain balance, scan shift and flat timing with release 1.3's limits, the
# shift-mode hold at the crossings and the targets that sign-off does not
# measure. The last three need the top's sign-off run.
r14-checks: r14-final
	$(R14_CHECK_MAKE) r13-chains r13-layout-checks

r14-crossings: r14-checks
	$(R14_CHECK_MAKE) r13-crossing-runs

r14-targets:
	$(R14_CHECK_MAKE) r13-targets

# The drain latency on RTL and both routed netlists
r14-drain: r14-checks
	@mkdir -p $(R14_TOP)/checks/drain
	$(CHECKS_PIN) python3 scripts/drain_latency.py rtl --design designs/botda_eco.json \
	  --report $(R14_TOP)/checks/drain/rtl.txt
	$(CHECKS_PIN) python3 scripts/drain_latency.py netlist --top-netlist $(R14_TOP)/checks/netlists/botda_final.v \
	  --partition-netlist $(R14_TOP)/checks/netlists/botda_fiber_final.v --report $(R14_TOP)/checks/drain/netlist.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The partition's synthesis and routed netlists against the RTL with the
# sample format, and the top's routed netlist against its RTL with the
# partition's view, with one seeded fault that must fail.
r14-equivalence: r14-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_eco.json EQUIVALENCE_NETLIST=$(R14_FIBER)/synth.v \
	  EQUIVALENCE_STAGES=$(R14_FIBER)/synth_stages EQUIVALENCE_RUN=r14_synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_eco.json EQUIVALENCE_NETLIST=$(R14_FIBER)/final.v \
	  EQUIVALENCE_STAGES=$(R14_FIBER)/synth_stages EQUIVALENCE_RUN=r14_final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-top equivalence-top-fault \
	  TOP_EQUIVALENCE_NETLIST=$(R14_TOP)/final.v TOP_EQUIVALENCE_STAGES=$(R14_TOP)/synth_stages \
	  TOP_EQUIVALENCE_RUN=r14_final EQUIVALENCE_PARTITION=$(R14_FIBER)/botda_fiber_slow.lib \
	  TOP_EQUIVALENCE_VARIANT=13

# ------------------------------------------------------------------------------
# Antenna, density and pictures
# ------------------------------------------------------------------------------
r14-antenna: r14-final
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(R14_FIBER)/final.gds \
	  --top botda_fiber --out $(R14_FIBER)/antenna
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(R14_TOP)/final.gds \
	  --top botda --out $(R14_TOP)/antenna

r14-pictures: r14-final scripts/gds_picture.py scripts/r13_picture.py
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/gds_picture.py -rd gds=$(R14_TOP)/final.gds \
	  -rd png=doc/images/botda14_strip.png -rd width=1400
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/r13_picture.py -rd def=$(R14_TOP)/final.def \
	  -rd record=$(R14_TOP)/layout/reports/ihp-sg13g2/botda/base/scan_chains.txt \
	  -rd lefs="$(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_SRAMS)/lef/$(TOP_SRAM).lef \
	            $(R14_FIBER)/botda_fiber.lef" \
	  -rd png=doc/images/botda14_scan_clock.png -rd width=1400

# TopMetal2 space beside wide lines (TM2.bR) on the top. The partition draws
# nothing on TopMetal2.
r14-wide-space: r14-final
	python3 scripts/wide_space.py --gds $(R14_TOP)/final.gds --top botda --report $(R14_TOP)/checks/wide_space.txt

# The kit's density deck on each level's GDS
R14_DENSITY = $(R14)/density

r14-density: $(R14_DENSITY)/botda.txt $(R14_DENSITY)/botda_fiber.txt

$(R14_DENSITY)/botda.txt: $(R14_TOP)/final.gds
$(R14_DENSITY)/botda_fiber.txt: $(R14_FIBER)/final.gds

$(R14_DENSITY)/%.txt: scripts/density.py $(DENSITY_DECK)
	@mkdir -p $(@D)
	rm -f $@ $(R14_DENSITY)/$*.lyrdb $(R14_DENSITY)/$*.log
	cp $(filter %.gds,$^) $(R14_DENSITY)/$*.gds
	taskset -c $(DENSITY_CPUS) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(R14_DENSITY)/$*.gds) \
	  -rd topcell=$* -rd report=$(abspath $(R14_DENSITY)/$*.lyrdb) -rd log=$(abspath $(R14_DENSITY)/$*.log) \
	  -rd threads=2 -rd run_mode=deep -rd precheck_drc=false -rd density_sanity=false > /dev/null
	taskset -c $(DENSITY_CPUS) python3 scripts/density.py $(R14_DENSITY)/$*.gds --top $* \
	  --report $(R14_DENSITY)/$*.lyrdb --out $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
R14_SIGNOFF_REPORTS = build/signoff/botda_fiber14/report.json build/signoff/botda14/report.json

r14-handoff: r14-drain r14-density
	@for report in $(R14_SIGNOFF_REPORTS); do \
	  test -f $$report || { echo "r14-handoff: no sign-off report $$report (make r14-signoff)"; exit 1; }; \
	done
	taskset -c $(HANDOFF_CPUS) python3 scripts/handoff.py --release 1.4 --timer "$(TIMER)" \
	  --out $(R14)/handoff --work $(R14)/handoff_work build

endif
endif

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The function items of both levels, the configurations and the boundary
# script's tests, and the drain mask bench on the current RTL and on the RTL
# before the repair.
.PHONY: ci-r14 ci-r14-signoff-fiber ci-r14-signoff-top ci-drain-mask

ci-r14:
	python3 -m pytest -q -p no:cacheprovider tests/test_chain_balance.py tests/test_boundary_def.py
	signoff validate signoff/botda_fiber14.toml
	signoff validate signoff/botda14.toml

ci-r14-signoff-fiber: $(ECO_SRC)/applied
	signoff run signoff/botda_fiber14.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage

ci-r14-signoff-top: $(ECO_SRC)/applied
	signoff run signoff/botda14.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage

ci-drain-mask:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) drain-mask-bench drain-mask-before \
	  drain-mask-mutants drain-mask-mutants-fault

# ------------------------------------------------------------------------------
# Boundary files
# ------------------------------------------------------------------------------
# The frozen checks' starts, cut from the final DEFs of release 1.2's
# partition and release 1.3's top as built at the last commit before release
# 1.4 (BOUNDARY_BUILD holds that build). The files are committed.
BOUNDARY_BUILD  ?= build
BOUNDARY_COMMIT ?= f7941c8

r14-boundary:
	@mkdir -p signoff/frozen
	python3 scripts/boundary_def.py $(BOUNDARY_BUILD)/eco/botda_fiber/final.def --macro 'RM_IHPSG13_*' \
	  --source "release 1.2's partition at commit $(BOUNDARY_COMMIT)" --out signoff/frozen/botda_fiber_12.def
	python3 scripts/boundary_def.py $(BOUNDARY_BUILD)/botda13/final.def --macro 'RM_IHPSG13_*' --macro botda_fiber \
	  --source "release 1.3's top at commit $(BOUNDARY_COMMIT)" --out signoff/frozen/botda_13.def
