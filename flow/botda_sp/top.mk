# ------------------------------------------------------------------------------
# top.mk : top level of release 3.0, the single-port derivative
# ------------------------------------------------------------------------------

ifeq ($(SP_FIBER_VARS),)
include flow/botda_sp/derivative.mk
endif

SP_TOP      = $(SP)/botda
SP_TOP_FLOW = flow/botda_sp

# The spine's RTL alone, since the partitions are hard macros here
SP_TOP_RTL = $(filter-out rtl/fiber_% rtl/botda_fiber.sv rtl/botda_sum_ram.sv rtl/grade115/fiber_% \
               rtl/grade115/botda_fiber.sv rtl/sp/%,$(call sp_design_files,designs/botda_sp.json))
SP_FIBER_CHAINS = $(SP_FIBER)/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt
SP_TOP_VIEWS    = $(SP_TOP)/partition

# ------------------------------------------------------------------------------
# Stage rules
# ------------------------------------------------------------------------------
# The top's stage rules on the derivative's folder, settings, constraints and
# partition views, with release 2.1's scripts from their own folders
SP_TOP_VARS = TOP=$(SP_TOP) TOP_CONFIG=$(SP_TOP_FLOW)/config.mk TOP_RUNS=$(SP_TOP)/runs.txt \
              TOP_SDC=constraints/botda_sp.sdc TOP_RTL="$(SP_TOP_RTL)" SYNTH_EFFORT=$(SYNTH_EFFORT_GRADE115) \
              TOP_FIBER_VIEWS=$(SP_TOP_VIEWS) PARTITION_VIEWS=$(SP_TOP_VIEWS) \
              PARTITION_GDS=$(SP_FIBER)/final.gds PARTITION_GDS_FILE=$(SP_FIBER)/final.gds \
              TOP_FLOORPLAN_TCL="$(addprefix flow/botda/,outline.tcl floorplan.tcl rows.tcl pdn.tcl \
                                 supply_pins.tcl fastroute.tcl report.tcl) flow/botda13/rows.tcl \
                                 $(addprefix flow/botda_115/,post_floorplan.tcl tie_share.tcl)" \
              TOP_PLACE_TCL="$(addprefix flow/botda/,ports.tcl report.tcl picture.tcl) \
                             flow/botda13/scan_stitch.tcl $(SP_FIBER_CHAINS) \
                             flow/botda_115/gate_place.tcl \
                             $(addprefix $(SP_TOP_FLOW)/,post_global_place.tcl word_place.tcl spare_regions.tcl)" \
              TOP_HTREE_TCL=flow/botda13/htree.tcl TOP_CTS_TCL=flow/botda_115/cts.tcl \
              TOP_CTS_EXTRA="flow/botda13/latency.tcl $(SP_TOP)/fiber_clock.txt" \
              TOP_ROUTE_ECO_TCL=flow/botda_115/route_eco.tcl \
              TOP_ROUTE_ECO_EXTRA="flow/botda13/latency.tcl $(SP_TOP)/fiber_clock.txt"

SP_TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SP_TOP_VARS)

# The derivative's partition and spine libraries, for timing the partition
# alone
SP_LIBS_slow = $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(CHECK_SRAMS)/lib/$(SP_SRAM)_slow_1p08V_125C.lib \
               $(CHECK_SRAMS)/lib/$(RESULT_RAM)_slow_1p08V_125C.lib

.PHONY: sp-signoff-top

ifneq ($(TOP),$(SP_TOP))
ifneq ($(FIBER),$(SP_FIBER))

# Each stage of the top by its name: make sp-place runs place-top on the
# derivative, after the partition's views.
sp-%: FORCE
	$(SP_FIBER_MAKE) final-fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SP_TOP)/fiber_clock.txt \
	  $(SP_TOP_VIEWS)/botda_fiber.lef
	$(SP_TOP_MAKE) $*-top

# The partition's views as the top reads them. The partition's rails and
# straps reach 0.63 um past its south and north edges, and the abstract's
# blockage that follows them shuts in every Metal4 pin there, so the copy
# opens that blockage in front of each pin. Sign-off reads the partition's
# own LEF and GDS.
SP_FIBER_LIBS = $(addprefix $(SP_FIBER)/botda_fiber_,slow.lib typ.lib fast.lib)

$(SP_TOP_VIEWS)/botda_fiber.lef: $(SP_FIBER)/botda_fiber.lef $(SP_FIBER_LIBS) $(SP_TOP_FLOW)/partition_lef.py
	@mkdir -p $(@D)
	cp $(SP_FIBER_LIBS) $(@D)
	python3 $(SP_TOP_FLOW)/partition_lef.py $< --out $@

# The partition's mean register latency against its slow view's middle
$(SP_TOP)/fiber_clock.txt: $(SP_FIBER)/final.v $(SP_FIBER)/reports/final_func_slow.spef \
                           $(SP_FIBER)/botda_fiber_slow.lib constraints/botda_fiber_sp.sdc \
                           scripts/partition_clock.tcl flow/botda/latency.tcl
	@mkdir -p $(@D)
	PARTITION_LIBERTY="$(SP_LIBS_slow)" PARTITION_NETLIST=$(SP_FIBER)/final.v \
	  PARTITION_SPEF=$(SP_FIBER)/reports/final_func_slow.spef PARTITION_SDC=constraints/botda_fiber_sp.sdc \
	  PARTITION_VIEW=$(SP_FIBER)/botda_fiber_slow.lib PARTITION_REPORT=$@ \
	  $(TOP_PIN) $(TIMER) scripts/partition_clock.tcl > $(@:.txt=.log) 2>&1 || { tail -n 20 $(@:.txt=.log); exit 1; }

# ------------------------------------------------------------------------------
# Channel congestion
# ------------------------------------------------------------------------------
# The placement density is chosen from the global route's congestion in the
# channels beside the spine's north SRAM, which carry every vertical wire
# between the spine's body and the north band.
SP_TOP_LAYOUT_REPORTS = $(SP_TOP)/layout/reports/ihp-sg13g2/botda/base

.PHONY: sp-channels

sp-channels: sp-global-route
	python3 $(SP_TOP_FLOW)/channels.py --def $(SP_TOP)/global_route.def \
	  --congestion $(SP_TOP_LAYOUT_REPORTS)/congestion.rpt --lef $(SP_FIBER)/botda_fiber.lef \
	  --lef $(TOP_SRAMS)/lef/$(TOP_SRAM).lef --sram $(TOP_SRAM) \
	  --label "(density $(shell sed -n 's/^export PLACE_DENSITY *= *//p' $(SP_TOP_FLOW)/config.mk))" \
	  --out $(SP_TOP)/reports/channels.txt
	cat $(SP_TOP)/reports/channels.txt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# One whole run of the top on its own cores. The partition's own run is
# made from its rules.
sp-signoff-top: sp-final
	$(TOP_PIN) signoff run signoff/botda_sp.toml -j 4 $(SIGNOFF_FLAGS)

endif
endif

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# The merged GDS of the strip and the partition's GDS
.PHONY: sp-pictures

sp-pictures: scripts/gds_picture.py
	test -f $(SP_TOP)/final.gds && test -f $(SP_FIBER)/final.gds
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/gds_picture.py -rd gds=$(SP_TOP)/final.gds \
	  -rd png=doc/images/botda30_strip.png -rd width=1400
	taskset -c $(DENSITY_CPUS) klayout -zz -r scripts/gds_picture.py -rd gds=$(SP_FIBER)/final.gds \
	  -rd png=doc/images/botda30_fiber.png -rd width=700
