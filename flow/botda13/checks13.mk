# ------------------------------------------------------------------------------
# checks13.mk : release 1.3 checks of the revised top
# ------------------------------------------------------------------------------
# The chain balance, scan shift and flat timing of the revised top with
# release 1.2's partition. The layout checks run in an inner make that points
# the project's check rules at release 1.3's folder.

R13              ?= build/botda13
R13_CHECKS        = $(R13)/checks
R13_FIBER        ?= build/eco/botda_fiber
R13_TOP_RECORD    = $(R13)/layout/reports/ihp-sg13g2/botda/base/scan_chains.txt
R13_FIBER_RECORD ?= $(R13_FIBER)/scan_chains.txt

R13_CHECK_VARS = CHECKS=$(R13_CHECKS) TOP_FINAL_DEF=$(R13)/final.def FIBER_FINAL_DEF=$(R13_FIBER)/final.def \
                 FIBER_VIEW_LEF=$(R13_FIBER)/botda_fiber.lef FIBER_CHAIN_RECORD=$(R13_FIBER_RECORD) \
                 TOP_SPEF_slow=$(R13)/reports/final_func_slow.spef \
                 TOP_SPEF_fast=$(R13)/reports/final_func_fast.spef \
                 TOP_SPEF_typ=$(R13)/reports/final_func.spef \
                 FIBER_SPEF_slow=$(R13_FIBER)/reports/final_func_slow.spef \
                 FIBER_SPEF_fast=$(R13_FIBER)/reports/final_func_fast.spef \
                 FIBER_SPEF_typ=$(R13_FIBER)/reports/final_func.spef

R13_CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R13_CHECK_VARS)

# ------------------------------------------------------------------------------
# Flat timing limits
# ------------------------------------------------------------------------------
# The spine's latency is matched at the slow corner and only reported at the
# others. The taps can be renamed on the command line with R13_TAP_PINS.
R13_MAX_SKEW       = 0.350
R13_MAX_MATCH_slow = 0.050
R13_MAX_MATCH_typ  =
R13_MAX_MATCH_fast =
R13_HOP_RESERVE    = 0.35
R13_LOCKUP         = scan_lockup_*
R13_TAP_PINS      ?= clk_tap_fiber0/A clk_tap_fiber1/A clk_tap_spine/A clk_tap_band/A clk_tap_fiber2/A \
                     clk_tap_fiber3/A

# $(call r13_flat_session,MODE,CORNER,REPORT[,SETTINGS]): flat_session with release
# 1.3's limits, of which SETTINGS can replace some
r13_flat_session = FLAT_MAX_SKEW=$(R13_MAX_SKEW) FLAT_MAX_MATCH="$(R13_MAX_MATCH_$(2))" \
                   FLAT_LOCKUP="$(R13_LOCKUP)" FLAT_HOP_RESERVE=$(R13_HOP_RESERVE) $(4) \
                   $(call flat_session,botda,$(TOP_NETLIST) $(FIBER_NETLIST),$(TOP_SPEF_$(2)),$(FIBER_SPEF_$(2)),$(FLAT_PARTITIONS),$(R13_TAP_PINS),constraints/botda.sdc,$(1),$(2),$(3))

.PHONY: r13-chains r13-checks r13-layout-checks r13-selftests checks13-scan checks13-flat checks13-selftests

# The inner make's rules stand only there, and the outer ones only outside.
ifneq ($(CHECKS),$(R13_CHECKS))

# ------------------------------------------------------------------------------
# Chain balance and scan chain description
# ------------------------------------------------------------------------------
r13-chains:
	@mkdir -p $(R13_CHECKS)
	$(CHECKS_PIN) python3 scripts/chain_balance.py --top-record $(R13_TOP_RECORD) \
	  --partition-record $(R13_FIBER_RECORD) --description $(R13_CHECKS)/scan_description.txt \
	  --report $(R13_CHECKS)/chain_balance.txt

# ------------------------------------------------------------------------------
# Checks of the routed layouts
# ------------------------------------------------------------------------------
r13-checks: r13-final r13-layout-checks

r13-layout-checks: r13-chains
	$(R13_CHECK_MAKE) checks13-scan checks13-flat

# ------------------------------------------------------------------------------
# Targets that sign-off does not measure
# ------------------------------------------------------------------------------
# Hold buffer share of the top's cell area, and the top's static drop and DC
# current density from its last sign-off run's power grid analysis.
R13_LEFS = $(CHECK_KIT)/lef/sg13g2_tech.lef $(CHECK_KIT)/lef/sg13g2_stdcell.lef \
           $(CHECK_SRAMS)/lef/$(RESULT_RAM).lef $(R13_FIBER)/botda_fiber.lef
R13_IR  ?= build/signoff/botda13/ir

.PHONY: r13-targets

r13-targets:
	@mkdir -p $(R13_CHECKS)/targets
	@status=0; \
	$(TARGETS) hold --def $(R13)/final.def $(addprefix --lef ,$(R13_LEFS)) \
	  --report $(R13_CHECKS)/targets/hold_botda.txt || status=1; \
	$(TARGETS) ir --voltage $(R13_IR)/VDD.voltage.csv --voltage $(R13_IR)/VSS.voltage.csv \
	  --report $(R13_CHECKS)/targets/ir_botda.txt || status=1; \
	$(TARGETS) current --def $(R13)/final.def $(addprefix --lef ,$(R13_LEFS)) \
	  --current $(R13_IR)/VDD.current.csv --current $(R13_IR)/VSS.current.csv \
	  --report $(R13_CHECKS)/targets/current_botda.txt || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------
# The chain balance check on generated records, then the new flat timing
# judgements and the scan shift through the latches on faulty inputs
#
# Release 1.2's top, whose spine is clocked 0.24 ns after its partitions, is
# the bad input of the latency match: timed with release 1.3's limits (no
# lockup latch to look for), it must miss.
R13_BAD_NETLISTS = $(ECO)/checks/netlists/botda_final.v $(ECO)/checks/netlists/botda_fiber_final.v

r13-selftests:
	@mkdir -p $(R13_CHECKS)/selftests
	$(CHECKS_PIN) python3 -m pytest -q -p no:cacheprovider --basetemp=$(R13_CHECKS)/selftests/pytest \
	  tests/test_chain_balance.py
	$(R13_CHECK_MAKE) checks13-selftests
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_CHECK_VARS) $(R13_BAD_NETLISTS)
	FLAT_MAX_SKEW=$(R13_MAX_SKEW) FLAT_MAX_MATCH=$(R13_MAX_MATCH_slow) FLAT_LOCKUP= FLAT_HOP_RESERVE=$(R13_HOP_RESERVE) \
	  $(call flat_session,botda,$(R13_BAD_NETLISTS),$(ECO)/botda/reports/final_func_slow.spef,$(R13_FIBER)/reports/final_func_slow.spef,$(FLAT_PARTITIONS),$(FLAT_TAP_PINS),constraints/botda.sdc,func,slow,$(R13_CHECKS)/selftests/flat_release12.txt); \
	  status=$$?; grep -h "mean arrival difference" $(R13_CHECKS)/selftests/flat_release12.txt; \
	  tail -n 1 $(R13_CHECKS)/selftests/flat_release12.txt; test $$status -eq 1

else

# ------------------------------------------------------------------------------
# Inner make: scan shift and flat timing
# ------------------------------------------------------------------------------
# check-scan-top proves that all 20 chains shift and hold every scan flop.
# The second run compares each chain's length with the top's stitch record.
checks13-scan: check-scan-top
	$(CHECKS_PIN) python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(FIBER_NETLIST) \
	  --top botda --chains 20 --expect $(R13_TOP_RECORD) --work $(CHECKS)/scan/botda_lengths \
	  --report $(CHECKS)/scan/botda_lengths.txt

checks13-flat: $(TOP_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow typ fast, \
	  $(call r13_flat_session,$(mode),$(corner),$(CHECKS)/flat/botda_$(mode)_$(corner).txt) || status=1;)) \
	tail -n 1 $(CHECKS)/flat/botda_*_*.txt; \
	exit $$status

# A latch held closed must stop its chain, and a latch pattern that matches
# nothing must stop the timer.
SELFTESTS13 = $(CHECKS)/selftests

checks13-selftests: $(TOP_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(SELFTESTS13)
	python3 tests/scan/close_lockup.py $(TOP_NETLIST) $(SELFTESTS13)/botda_lockup_closed.v
	$(CHECKS_PIN) python3 scripts/scan_shift.py --netlist $(SELFTESTS13)/botda_lockup_closed.v \
	  --netlist $(FIBER_NETLIST) --top botda --chains 20 --expect $(R13_TOP_RECORD) \
	  --work $(SELFTESTS13)/scan_lockup_closed --report $(SELFTESTS13)/scan_lockup_closed.txt \
	  > /dev/null; test $$? -eq 1
	tail -n 1 $(SELFTESTS13)/scan_lockup_closed.txt
	$(call r13_flat_session,func,slow,$(SELFTESTS13)/flat_no_lockup.txt,FLAT_LOCKUP="scan_lockup_absent_*"); \
	  status=$$?; tail -n 1 $(SELFTESTS13)/flat_no_lockup.txt; test $$status -eq 2

endif
