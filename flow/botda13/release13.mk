# ------------------------------------------------------------------------------
# release13.mk : release 1.3, the top's own layout revised on release 1.2
# ------------------------------------------------------------------------------
# Release 1.3 keeps release 1.2's partition byte for byte, and lays out the
# top anew in a folder of its own with the stage rules of the top, its own
# configuration and its own scan stitch, rows, H-tree, clock tree and route
# ECO scripts. Releases 1.1 and 1.2 build from their own targets as before.

R13      = build/botda13
R13_FLOW = flow/botda13

# The stage rules of the top, run by an inner make on release 1.3's folder,
# configuration, scripts and partition views
R13_VARS = TOP=$(R13) TOP_CONFIG=$(R13_FLOW)/config.mk TOP_RUNS=$(R13)/runs.txt \
           TOP_FIBER_VIEWS=$(ECO_FIBER) PARTITION_VIEWS=$(ECO_FIBER) \
           PARTITION_GDS=$(ECO_FIBER)/final.gds PARTITION_GDS_FILE=$(ECO_FIBER)/final.gds \
           TOP_FLOORPLAN_TCL="$(addprefix flow/botda/,outline.tcl floorplan.tcl rows.tcl pdn.tcl \
                              supply_pins.tcl fastroute.tcl report.tcl) $(R13_FLOW)/rows.tcl" \
           TOP_PLACE_TCL="$(addprefix flow/botda/,ports.tcl report.tcl picture.tcl) \
                          $(R13_FLOW)/scan_stitch.tcl $(ECO_FIBER)/scan_chains.txt" \
           TOP_HTREE_TCL=$(R13_FLOW)/htree.tcl TOP_CTS_TCL=$(R13_FLOW)/cts.tcl \
           TOP_CTS_EXTRA="$(R13_FLOW)/latency.tcl $(R13)/fiber_clock.txt" \
           TOP_ROUTE_ECO_TCL=$(R13_FLOW)/route_eco.tcl \
           TOP_ROUTE_ECO_EXTRA="$(R13_FLOW)/latency.tcl $(R13)/fiber_clock.txt"

R13_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R13_VARS)

.PHONY: r13-top

# The inner make defines the top's rules for release 1.3's folder, so the
# outer rules stand only outside it.
ifneq ($(TOP),$(R13))

# Each stage of the top by the name of its target: make r13-place runs
# place-top on release 1.3, and so on. The partition's views of release 1.2
# come first.
r13-%: FORCE
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-views-fiber $(R13)/fiber_clock.txt
	$(R13_MAKE) $*-top

# The partition's mean register latency against its slow view's middle, which
# the top's latency match adds to the view
$(R13)/fiber_clock.txt: $(ECO_FIBER)/final.v $(ECO_FIBER)/reports/final_func_slow.spef \
                        $(ECO_FIBER)/botda_fiber_slow.lib constraints/botda_fiber.sdc \
                        scripts/partition_clock.tcl flow/botda/latency.tcl
	@mkdir -p $(@D)
	PARTITION_LIBERTY="$(LIBS_slow)" PARTITION_NETLIST=$(ECO_FIBER)/final.v \
	  PARTITION_SPEF=$(ECO_FIBER)/reports/final_func_slow.spef PARTITION_SDC=constraints/botda_fiber.sdc \
	  PARTITION_VIEW=$(ECO_FIBER)/botda_fiber_slow.lib PARTITION_REPORT=$@ \
	  $(TOP_PIN) $(TIMER) scripts/partition_clock.tcl > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

r13-top: r13-final

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The partition is signed off with release 1.2's configuration, unchanged, and
# the top with its own, whose frozen check starts from release 1.2's top.
.PHONY: r13-signoff r13-signoff-top r13-antenna r13-drc-extra r13-density r13-equivalence \
        r13-handoff r13-pictures

r13-signoff: eco-signoff-fiber r13-signoff-top
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r13-checks r13-selftests

r13-signoff-top: eco-signoff-fiber eco-top r13-final
	signoff run signoff/botda13.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ------------------------------------------------------------------------------
# Antenna, extra rules, density and equivalence
# ------------------------------------------------------------------------------
r13-antenna: r13-final
	taskset -c $(ANTENNA_CPUS) python3 scripts/strict_antenna.py --gds $(R13)/final.gds \
	  --top botda --out $(R13)/antenna

# The kit's extra rules on the top's GDS, in a run of their own
R13_DRC_EXTRA = build/signoff/botda13_drc_extra

r13-drc-extra: r13-final
	@mkdir -p $(R13)/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/botda13.toml > $(R13)/drc_extra/botda13.toml
	grep -q '^extra_rules = true$$' $(R13)/drc_extra/botda13.toml
	signoff run $(R13)/drc_extra/botda13.toml --only drc --out $(R13_DRC_EXTRA) -j $(DRC_EXTRA_CORES)

# The kit's density deck on the top's GDS. The partition's GDS is release
# 1.2's, whose figures are taken over.
R13_DENSITY = $(R13)/density

r13-density: $(R13_DENSITY)/botda.txt $(R13_DENSITY)/botda_fiber.txt

$(R13_DENSITY)/botda_fiber.txt: $(ECO_DENSITY)/botda_fiber.txt
	@mkdir -p $(@D)
	cp $< $@

$(R13_DENSITY)/botda.txt: $(R13)/final.gds scripts/density.py $(DENSITY_DECK)
	@mkdir -p $(@D)
	rm -f $@ $(R13_DENSITY)/botda.lyrdb $(R13_DENSITY)/botda.log
	cp $(R13)/final.gds $(R13_DENSITY)/botda.gds
	taskset -c $(DENSITY_CPUS) klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(R13_DENSITY)/botda.gds) \
	  -rd topcell=botda -rd report=$(abspath $(R13_DENSITY)/botda.lyrdb) -rd log=$(abspath $(R13_DENSITY)/botda.log) \
	  -rd threads=2 -rd run_mode=deep -rd precheck_drc=false -rd density_sanity=false > /dev/null
	taskset -c $(DENSITY_CPUS) python3 scripts/density.py $(R13_DENSITY)/botda.gds --top botda \
	  --report $(R13_DENSITY)/botda.lyrdb --out $@.new
	mv $@.new $@

# The top's routed netlist against the top's RTL, with release 1.2's
# partition view
r13-equivalence: r13-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-top equivalence-top-fault \
	  TOP_EQUIVALENCE_NETLIST=$(R13)/final.v TOP_EQUIVALENCE_STAGES=$(R13)/synth_stages \
	  TOP_EQUIVALENCE_RUN=r13_final EQUIVALENCE_PARTITION=$(ECO_FIBER)/botda_fiber_slow.lib \
	  TOP_EQUIVALENCE_VARIANT=13

# ------------------------------------------------------------------------------
# Hand-off and picture
# ------------------------------------------------------------------------------
R13_SIGNOFF_REPORTS = build/signoff/botda_fiber_eco/report.json build/signoff/botda13/report.json

r13-handoff: r13-checks r13-density
	@for report in $(R13_SIGNOFF_REPORTS); do \
	  test -f $$report || { echo "r13-handoff: no sign-off report $$report (make r13-signoff)"; exit 1; }; \
	done
	taskset -c $(HANDOFF_CPUS) python3 scripts/handoff.py --release 1.3 --timer "$(TIMER)" \
	  --out $(R13)/handoff --work $(R13)/handoff_work build

# The merged GDS, and the scan runs and the spine's clock drawn from the
# final DEF: the whole strip, and its south part with the runs' repeaters.
R13_PICTURE_LEFS = $(TOP_KIT)/lef/sg13g2_tech.lef $(TOP_KIT)/lef/sg13g2_stdcell.lef $(TOP_SRAMS)/lef/$(TOP_SRAM).lef \
                   $(ECO_FIBER)/botda_fiber.lef

r13-pictures: r13-final scripts/gds_picture.py scripts/r13_picture.py
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/gds_picture.py -rd gds=$(R13)/final.gds \
	  -rd png=doc/images/botda13_strip.png -rd width=1400
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/r13_picture.py -rd def=$(R13)/final.def \
	  -rd record=$(R13_TOP_RECORD) -rd lefs="$(R13_PICTURE_LEFS)" \
	  -rd png=doc/images/botda13_scan_clock.png -rd width=1400
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/r13_picture.py -rd def=$(R13)/final.def \
	  -rd record=$(R13_TOP_RECORD) -rd lefs="$(R13_PICTURE_LEFS)" -rd box="0 0 6851.04 300" \
	  -rd png=doc/images/botda13_scan_clock_south.png -rd width=1400

endif
include flow/botda13/checks13.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The chain balance check's self-test and release 1.3's configuration. Its
# bench, mutants and coverage are release 1.2's, which CI runs already.
.PHONY: ci-r13

ci-r13:
	python3 -m pytest -q -p no:cacheprovider tests/test_chain_balance.py
	signoff validate signoff/botda13.toml

# ------------------------------------------------------------------------------
# Shift-mode hold at each crossing, as sign-off times the top
# ------------------------------------------------------------------------------
# With sign-off's parasitics of the top and the partition's views, at the
# slow and fast corners. It needs the top's last sign-off run.
R13_CROSSINGS = $(R13)/checks/crossings
crossing_corner_slow = slow_1p08V_125C
crossing_corner_fast = fast_1p32V_m40C

R13_SIGNOFF ?= build/signoff/botda13

.PHONY: r13-crossings r13-crossing-runs

r13-crossings: r13-checks r13-crossing-runs

r13-crossing-runs:
	@mkdir -p $(R13_CROSSINGS)
	@status=0; \
	$(foreach corner,slow fast, \
	  CROSSING_LIBERTY="$(LIBS_$(corner)) $(R13_FIBER)/botda_fiber_$(corner).lib" \
	  CROSSING_NETLIST=$(R13_CHECKS)/netlists/botda_final.v CROSSING_CORNER=$(corner) SIGNOFF_MODE=shift \
	  CROSSING_SPEF=$(R13_SIGNOFF)/parasitics/$(crossing_corner_$(corner)).spef \
	  CROSSING_REPORT=$(R13_CROSSINGS)/shift_$(corner).txt \
	  $(CHECKS_PIN) $(TIMER) scripts/crossing_hold.tcl > $(R13_CROSSINGS)/shift_$(corner).log 2>&1 || status=1;) \
	tail -n 1 $(R13_CROSSINGS)/shift_*.txt; exit $$status
