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
                  FIBER_RESET_TREE_TCL="$(G115_FIBER_FLOW)/reset_tree.tcl $(FIBER_FLOW)/reset_tree.tcl"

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
                TOP_SDC=constraints/botda_115.sdc TOP_RTL="$(G115_TOP_RTL)" \
                TOP_FIBER_VIEWS=$(G115_FIBER) PARTITION_VIEWS=$(G115_FIBER) \
                PARTITION_GDS=$(G115_FIBER)/final.gds PARTITION_GDS_FILE=$(G115_FIBER)/final.gds \
                TOP_FLOORPLAN_TCL="$(addprefix flow/botda/,outline.tcl floorplan.tcl rows.tcl pdn.tcl \
                                   supply_pins.tcl fastroute.tcl report.tcl) $(R13_FLOW)/rows.tcl" \
                TOP_PLACE_TCL="$(addprefix flow/botda/,ports.tcl report.tcl picture.tcl) \
                               $(R13_FLOW)/scan_stitch.tcl $(G115_FIBER_CHAINS)" \
                TOP_HTREE_TCL=$(R13_FLOW)/htree.tcl TOP_CTS_TCL=$(R13_FLOW)/cts.tcl \
                TOP_CTS_EXTRA="$(R13_FLOW)/latency.tcl $(G115_TOP)/fiber_clock.txt" \
                TOP_ROUTE_ECO_TCL=$(R13_FLOW)/route_eco.tcl \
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
