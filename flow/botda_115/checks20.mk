# ------------------------------------------------------------------------------
# checks20.mk : release 2.0 checks of the 115 MHz grade
# ------------------------------------------------------------------------------
# Chain balance, scan shift, flat timing, reset, crossings, layout targets and
# drain latency of the grade's routed layouts. The layout checks run in an
# inner make that points the project's check rules at the grade's folders
# and constraints.

G115_CHECKS       = $(G115_TOP)/checks
G115_TOP_RECORD   = $(G115_TOP)/layout/reports/ihp-sg13g2/botda/base/scan_chains.txt
G115_FIBER_FINAL_SPEF = $(G115_FIBER)/layout/results/ihp-sg13g2/botda_fiber/base/6_final.spef

G115_CHECK_VARS = CHECKS=$(G115_CHECKS) TOP_FINAL_DEF=$(G115_TOP)/final.def FIBER_FINAL_DEF=$(G115_FIBER)/final.def \
                  FIBER_VIEW_LEF=$(G115_FIBER)/botda_fiber.lef FIBER_CHAIN_RECORD=$(G115_FIBER_CHAINS) \
                  CHECK_TOP_SDC=constraints/botda_115.sdc CHECK_FIBER_SDC=constraints/botda_fiber_115.sdc \
                  TOP_SPEF_slow=$(G115_TOP)/reports/final_func_slow.spef \
                  TOP_SPEF_fast=$(G115_TOP)/reports/final_func_fast.spef \
                  TOP_SPEF_typ=$(G115_TOP)/reports/final_func.spef \
                  FIBER_SPEF_slow=$(G115_FIBER)/reports/final_func_slow.spef \
                  FIBER_SPEF_fast=$(G115_FIBER)/reports/final_func_fast.spef \
                  FIBER_SPEF_typ=$(G115_FIBER)/reports/final_func.spef \
                  FIBER_FINAL_SPEF=$(G115_FIBER_FINAL_SPEF) \
                  FIBER_IR=build/signoff/botda_fiber_115/ir TOP_IR=build/signoff/botda_115/ir

G115_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(G115_CHECK_VARS)

# $(call g115_flat_session,MODE,CORNER,REPORT[,SETTINGS]): flat timing with
# release 1.3's limits at the grade's period
g115_flat_session = FLAT_MAX_SKEW=$(R13_MAX_SKEW) FLAT_MAX_MATCH="$(R13_MAX_MATCH_$(2))" \
                    FLAT_LOCKUP="$(R13_LOCKUP)" FLAT_HOP_RESERVE=$(R13_HOP_RESERVE) $(4) \
                    $(call flat_session,botda,$(TOP_NETLIST) $(FIBER_NETLIST),$(TOP_SPEF_$(2)),$(FIBER_SPEF_$(2)),$(FLAT_PARTITIONS),$(R13_TAP_PINS),$(CHECK_TOP_SDC),$(1),$(2),$(3))

.PHONY: g115-chains g115-checks g115-targets g115-crossings g115-drain g115-selftests \
        checks20-scan checks20-flat

ifneq ($(CHECKS),$(G115_CHECKS))

# ------------------------------------------------------------------------------
# Chain balance and scan chain description
# ------------------------------------------------------------------------------
g115-chains:
	@mkdir -p $(G115_CHECKS)
	$(CHECKS_PIN) python3 scripts/chain_balance.py --top-record $(G115_TOP_RECORD) \
	  --partition-record $(G115_FIBER_CHAINS) --description $(G115_CHECKS)/scan_description.txt \
	  --report $(G115_CHECKS)/chain_balance.txt

# ------------------------------------------------------------------------------
# Checks of the routed layouts
# ------------------------------------------------------------------------------
# Scan shift of the partition and the top, flat timing of the strip and of
# the partition alone, and the reset report
g115-checks: g115-final g115-chains
	$(G115_CHECK_MAKE) check-scan checks20-scan checks20-flat check-flat-fiber reset-report

# ------------------------------------------------------------------------------
# Targets that sign-off does not measure
# ------------------------------------------------------------------------------
# Utilization, hold buffer share, static drop and DC current density of both
# levels, the last three from each level's last sign-off run.
g115-targets:
	$(G115_CHECK_MAKE) check-targets TOP_PLACED_DEF=$(G115_TOP)/final.def

# ------------------------------------------------------------------------------
# Shift-mode hold at each crossing, as sign-off times the top
# ------------------------------------------------------------------------------
G115_CROSSINGS = $(G115_CHECKS)/crossings

g115-crossings: g115-checks
	@mkdir -p $(G115_CROSSINGS)
	@status=0; \
	$(foreach corner,slow fast, \
	  CROSSING_LIBERTY="$(LIBS_$(corner)) $(G115_FIBER)/botda_fiber_$(corner).lib" \
	  CROSSING_NETLIST=$(G115_CHECKS)/netlists/botda_final.v CROSSING_CORNER=$(corner) SIGNOFF_MODE=shift \
	  CROSSING_SPEF=build/signoff/botda_115/parasitics/$(crossing_corner_$(corner)).spef \
	  CROSSING_REPORT=$(G115_CROSSINGS)/shift_$(corner).txt \
	  $(CHECKS_PIN) $(TIMER) scripts/crossing_hold.tcl > $(G115_CROSSINGS)/shift_$(corner).log 2>&1 || status=1;) \
	tail -n 1 $(G115_CROSSINGS)/shift_*.txt; exit $$status

# ------------------------------------------------------------------------------
# Drain latency
# ------------------------------------------------------------------------------
# Six edges from an outer partition's SRAM read to the fitter's input
# register, on the grade's RTL and on both levels' routed netlists
G115_DRAIN = $(G115_CHECKS)/drain

# The netlist cases also pad the top's netlist with one flop, which must fail.
g115-drain: g115-checks
	@mkdir -p $(G115_DRAIN)
	$(CHECKS_PIN) python3 scripts/drain_latency.py rtl --design designs/botda_115.json \
	  --report $(G115_DRAIN)/rtl.txt
	$(CHECKS_PIN) python3 scripts/drain_latency.py netlist --top-netlist $(G115_CHECKS)/netlists/botda_final.v \
	  --partition-netlist $(G115_CHECKS)/netlists/botda_fiber_final.v --report $(G115_DRAIN)/netlist.txt
	DRAIN_TOP_NETLIST=$(G115_CHECKS)/netlists/botda_final.v \
	  DRAIN_PARTITION_NETLIST=$(G115_CHECKS)/netlists/botda_fiber_final.v \
	  $(CHECKS_PIN) python3 -m pytest -q -p no:cacheprovider tests/drain/netlist_cases.py

else

# ------------------------------------------------------------------------------
# Inner make: scan shift and flat timing
# ------------------------------------------------------------------------------
checks20-scan: check-scan-top
	$(CHECKS_PIN) python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(FIBER_NETLIST) \
	  --top botda --chains 20 --expect $(G115_TOP_RECORD) --work $(CHECKS)/scan/botda_lengths \
	  --report $(CHECKS)/scan/botda_lengths.txt

checks20-flat: $(TOP_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow typ fast, \
	  $(call g115_flat_session,$(mode),$(corner),$(CHECKS)/flat/botda_$(mode)_$(corner).txt) || status=1;)) \
	tail -n 1 $(CHECKS)/flat/botda_*_*.txt; \
	exit $$status

endif
