# ------------------------------------------------------------------------------
# checks.mk : release 3.0 checks of the routed layouts
# ------------------------------------------------------------------------------
# Chain balance, scan shift, flat timing, reset, layout targets and drain
# latency of the single-port derivative, run as release 2.1's are by an inner
# make that points the project's check rules at the derivative's folders,
# constraints and sum bank.

SP_CHECK_TOP     = $(SP)/botda
SP_CHECKS        = $(SP_CHECK_TOP)/checks
SP_TOP_RECORD    = $(SP_CHECK_TOP)/layout/reports/ihp-sg13g2/botda/base/scan_chains.txt
SP_FIBER_RECORD  = $(SP_FIBER)/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt
SP_FIBER_FINAL_SPEF = $(SP_FIBER)/layout/results/ihp-sg13g2/botda_fiber/base/6_final.spef

# Each level's drop and grid currents from its last sign-off run, which a
# run with its own --out names here
SP_FIBER_IR ?= build/signoff/botda_fiber_sp/ir
SP_TOP_IR   ?= build/signoff/botda_sp/ir

SP_CHECK_VARS = CHECKS=$(SP_CHECKS) TOP_FINAL_DEF=$(SP_CHECK_TOP)/final.def FIBER_FINAL_DEF=$(SP_FIBER)/final.def \
                FIBER_VIEW_LEF=$(SP_FIBER)/botda_fiber.lef FIBER_CHAIN_RECORD=$(SP_FIBER_RECORD) \
                CHECK_TOP_SDC=constraints/botda_sp.sdc CHECK_FIBER_SDC=constraints/botda_fiber_sp.sdc \
                SUM_RAM=$(SP_SRAM) \
                TOP_SPEF_slow=$(SP_CHECK_TOP)/reports/final_func_slow.spef \
                TOP_SPEF_fast=$(SP_CHECK_TOP)/reports/final_func_fast.spef \
                TOP_SPEF_typ=$(SP_CHECK_TOP)/reports/final_func.spef \
                FIBER_SPEF_slow=$(SP_FIBER)/reports/final_func_slow.spef \
                FIBER_SPEF_fast=$(SP_FIBER)/reports/final_func_fast.spef \
                FIBER_SPEF_typ=$(SP_FIBER)/reports/final_func.spef \
                FIBER_FINAL_SPEF=$(SP_FIBER_FINAL_SPEF) \
                FIBER_IR=$(SP_FIBER_IR) TOP_IR=$(SP_TOP_IR)

SP_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SP_CHECK_VARS)

# $(call sp_flat_session,MODE,CORNER,REPORT): flat timing with release 1.3's
# limits at 9.5238 ns
sp_flat_session = FLAT_MAX_SKEW=$(R13_MAX_SKEW) FLAT_MAX_MATCH="$(R13_MAX_MATCH_$(2))" \
                  FLAT_LOCKUP="$(R13_LOCKUP)" FLAT_HOP_RESERVE=$(R13_HOP_RESERVE) \
                  $(call flat_session,botda,$(TOP_NETLIST) $(FIBER_NETLIST),$(TOP_SPEF_$(2)),$(FIBER_SPEF_$(2)),$(FLAT_PARTITIONS),$(R13_TAP_PINS),$(CHECK_TOP_SDC),$(1),$(2),$(3))

.PHONY: sp-chains sp-checks sp-checks-fiber sp-targets sp-drain checks-sp-scan checks-sp-flat

ifneq ($(CHECKS),$(SP_CHECKS))

# ------------------------------------------------------------------------------
# Chain balance
# ------------------------------------------------------------------------------
sp-chains:
	@mkdir -p $(SP_CHECKS)
	$(CHECKS_PIN) python3 scripts/chain_balance.py --top-record $(SP_TOP_RECORD) \
	  --partition-record $(SP_FIBER_RECORD) --description $(SP_CHECKS)/scan_description.txt \
	  --report $(SP_CHECKS)/chain_balance.txt

# ------------------------------------------------------------------------------
# Routed layouts
# ------------------------------------------------------------------------------
# Scan shift of both levels, flat timing of the strip and of the partition
# alone, and the reset report
sp-checks: sp-chains
	$(SP_CHECK_MAKE) check-scan checks-sp-scan checks-sp-flat check-flat-fiber reset-report

# The partition alone, before the top is routed
sp-checks-fiber:
	$(SP_CHECK_MAKE) check-scan check-flat-fiber

# Utilization, hold buffer share, static drop and current density of both
# levels, the last three from each level's last sign-off run
sp-targets:
	$(SP_CHECK_MAKE) check-targets TOP_PLACED_DEF=$(SP_CHECK_TOP)/final.def

# ------------------------------------------------------------------------------
# Drain latency
# ------------------------------------------------------------------------------
# Six edges from an outer partition's bank read to the fitter's input
# register, on the derivative's RTL and on both routed netlists
SP_DRAIN = $(SP_CHECKS)/drain

sp-drain:
	@mkdir -p $(SP_DRAIN)
	$(CHECKS_PIN) python3 scripts/drain_latency.py rtl --design designs/botda_sp.json --sum-ram $(SP_SRAM) \
	  --report $(SP_DRAIN)/rtl.txt
	$(SP_CHECK_MAKE) $(SP_CHECKS)/netlists/botda_final.v $(SP_CHECKS)/netlists/botda_fiber_final.v
	$(CHECKS_PIN) python3 scripts/drain_latency.py netlist --top-netlist $(SP_CHECKS)/netlists/botda_final.v \
	  --partition-netlist $(SP_CHECKS)/netlists/botda_fiber_final.v --sum-ram $(SP_SRAM) \
	  --liberty $(CHECK_KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(CHECK_SRAMS)/lib/$(SP_SRAM)_typ_1p20V_25C.lib \
	  --liberty $(CHECK_SRAMS)/lib/$(RESULT_RAM)_typ_1p20V_25C.lib \
	  --report $(SP_DRAIN)/netlist.txt

else

# ------------------------------------------------------------------------------
# Inner make: scan shift and flat timing
# ------------------------------------------------------------------------------
checks-sp-scan: check-scan-top
	$(CHECKS_PIN) python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(FIBER_NETLIST) \
	  --top botda --chains 20 --expect $(SP_TOP_RECORD) --work $(CHECKS)/scan/botda_lengths \
	  --report $(CHECKS)/scan/botda_lengths.txt

checks-sp-flat: $(TOP_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow typ fast, \
	  $(call sp_flat_session,$(mode),$(corner),$(CHECKS)/flat/botda_$(mode)_$(corner).txt) || status=1;)) \
	tail -n 1 $(CHECKS)/flat/botda_*_*.txt; \
	exit $$status

endif
