# ------------------------------------------------------------------------------
# checks.mk : scan, reset, flat timing and layout target checks
# ------------------------------------------------------------------------------

CHECKS      = build/checks

# Each level's constraints; a speed grade names its own.
CHECK_FIBER_SDC ?= constraints/botda_fiber.sdc
CHECK_TOP_SDC   ?= constraints/botda.sdc
CHECKS_CPUS ?= 8-10
CHECKS_PIN   = taskset -c $(CHECKS_CPUS)

.PHONY: checks check-scan check-scan-top check-xcheck check-xcheck-gates check-flat-timing \
        check-flat-fiber check-targets check-selftests check-equivalence

checks: check-scan check-scan-top check-xcheck check-xcheck-gates check-flat-timing check-targets check-selftests \
        check-equivalence

# ------------------------------------------------------------------------------
# Simulator and timer
# ------------------------------------------------------------------------------
# Poppy compiles and runs in one call, four-state from X. Gate netlists run
# with the kit's cell models and their specify blocks off.
export GATE_SIMULATE = poppy sim -nospecify --threads 1 -f {files} --top {top} --seed {seed}
export RTL_SIMULATE  = poppy sim --threads 1 -f {files} --top {top} --seed {seed}

# laypnr times a design linked from Liberty alone, with each partition copy's
# parasitics read at its instance path.
TIMER = laypnr -exit

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
CHECK_KIT   = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SUM_RAM     = RM_IHPSG13_2P_1024x32_c2_bm_bist
RESULT_RAM  = RM_IHPSG13_1P_512x64_c2_bm_bist

FIBER_VIEW_LEF = build/botda_fiber/botda_fiber.lef
FIBER_LEFS_ALL = $(CHECK_KIT)/lef/sg13g2_tech.lef $(CHECK_KIT)/lef/sg13g2_stdcell.lef \
                 $(CHECK_SRAMS)/lef/$(SUM_RAM).lef
TOP_LEFS_ALL   = $(CHECK_KIT)/lef/sg13g2_tech.lef $(CHECK_KIT)/lef/sg13g2_stdcell.lef \
                 $(CHECK_SRAMS)/lef/$(RESULT_RAM).lef $(FIBER_VIEW_LEF)

corner_libs = $(CHECK_KIT)/lib/sg13g2_stdcell_$(1).lib $(CHECK_SRAMS)/lib/$(SUM_RAM)_$(2).lib \
              $(CHECK_SRAMS)/lib/$(RESULT_RAM)_$(2).lib
LIBS_slow   = $(call corner_libs,slow_1p08V_125C,slow_1p08V_125C)
LIBS_fast   = $(call corner_libs,fast_1p32V_m40C,fast_1p32V_m55C)
LIBS_typ    = $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Each level's netlist is written from its DEF, so that it holds the antenna
# diodes that its parasitics name. An earlier stage can be named instead, as
# in FIBER_FINAL_DEF=build/botda_fiber/place.def.
FIBER_FINAL_DEF ?= build/botda_fiber/final.def
TOP_FINAL_DEF   ?= build/botda/final.def
FIBER_NETLIST    = $(CHECKS)/netlists/botda_fiber_$(basename $(notdir $(FIBER_FINAL_DEF))).v
TOP_NETLIST      = $(CHECKS)/netlists/botda_$(basename $(notdir $(TOP_FINAL_DEF))).v

$(FIBER_NETLIST): $(FIBER_FINAL_DEF)
	@mkdir -p $(@D)
	LEF_FILES="$(FIBER_LEFS_ALL)" DEF_FILE=$< NETLIST_FILE=$@ \
	  $(CHECKS_PIN) openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(TOP_NETLIST): $(TOP_FINAL_DEF) $(FIBER_VIEW_LEF)
	@mkdir -p $(@D)
	LEF_FILES="$(TOP_LEFS_ALL)" DEF_FILE=$< NETLIST_FILE=$@ \
	  $(CHECKS_PIN) openroad -no_init -no_splash -exit scripts/def_netlist.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
FIBER_CHAIN_RECORD ?= build/botda_fiber/layout/reports/ihp-sg13g2/botda_fiber/base/scan_chains.txt

check-scan: $(FIBER_NETLIST)
	$(CHECKS_PIN) python3 scripts/scan_shift.py --netlist $(FIBER_NETLIST) --top botda_fiber --chains 4 \
	  --expect $(FIBER_CHAIN_RECORD) --work $(CHECKS)/scan/botda_fiber --report $(CHECKS)/scan/botda_fiber.txt

# The top's own chains hold the spine, and each partition copy brings its four.
check-scan-top: $(TOP_NETLIST) $(FIBER_NETLIST)
	$(CHECKS_PIN) python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --netlist $(FIBER_NETLIST) \
	  --top botda --chains 20 --work $(CHECKS)/scan/botda --report $(CHECKS)/scan/botda.txt

# ------------------------------------------------------------------------------
# Four-state reset run
# ------------------------------------------------------------------------------
check-xcheck:
	@status=0; \
	for design in botda_fiber botda; do \
	  $(CHECKS_PIN) python3 tests/xcheck/xcheck.py --design designs/$$design.json \
	    --bench tests/xcheck/$${design}_xcheck_tb.sv --work $(CHECKS)/xcheck || status=1; \
	done; \
	exit $$status

# The partition's final netlist too, since a chain may end on a register whose
# value is set by no reset.
check-xcheck-gates: $(FIBER_NETLIST)
	$(CHECKS_PIN) python3 tests/xcheck/xcheck.py --design designs/botda_fiber.json \
	  --bench tests/xcheck/botda_fiber_xcheck_tb.sv --netlist $(FIBER_NETLIST) --work $(CHECKS)/xcheck_gates

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# One session for each mode and corner. The parasitics are the levels' own
# extractions at each corner, or sign-off's once given here.
FLAT_PARTITIONS = u_fiber0 u_fiber1 u_fiber2 u_fiber3
FLAT_TAP_PINS   = clk_tap_fiber0/A clk_tap_fiber1/A clk_tap_spine/A clk_tap_fiber2/A clk_tap_fiber3/A

FIBER_SPEF_slow ?= build/botda_fiber/reports/final_func_slow.spef
FIBER_SPEF_fast ?= build/botda_fiber/reports/final_func_fast.spef
FIBER_SPEF_typ  ?= build/botda_fiber/reports/final_func.spef
TOP_SPEF_slow   ?= build/botda/reports/final_func_slow.spef
TOP_SPEF_fast   ?= build/botda/reports/final_func_fast.spef
TOP_SPEF_typ    ?= build/botda/reports/final_func.spef

# $(call flat_session,TOP,NETLISTS,SPEF,PARTITION_SPEF,PARTITIONS,TAPS,SDC,MODE,CORNER,REPORT)
flat_session = FLAT_TOP=$(1) FLAT_NETLISTS="$(2)" FLAT_SPEF=$(3) FLAT_PARTITION_SPEF=$(4) \
               FLAT_PARTITIONS="$(5)" FLAT_TAP_PINS="$(6)" FLAT_SDC=$(7) SIGNOFF_MODE=$(8) \
               FLAT_CORNER=$(9) FLAT_LIBERTY="$(LIBS_$(9))" FLAT_REPORT=$(10) \
               $(CHECKS_PIN) $(TIMER) scripts/flat_timing.tcl > $(10:.txt=.log) 2>&1

check-flat-timing: $(TOP_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow typ fast, \
	  $(call flat_session,botda,$(TOP_NETLIST) $(FIBER_NETLIST),$(TOP_SPEF_$(corner)),$(FIBER_SPEF_$(corner)),$(FLAT_PARTITIONS),$(FLAT_TAP_PINS),$(CHECK_TOP_SDC),$(mode),$(corner),$(CHECKS)/flat/botda_$(mode)_$(corner).txt) || status=1;)) \
	tail -n 1 $(CHECKS)/flat/botda_*_*.txt; \
	exit $$status

# The partition alone, for its own tree and slack before the top is routed
check-flat-fiber: $(FIBER_NETLIST)
	@mkdir -p $(CHECKS)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast, \
	  $(call flat_session,botda_fiber,$(FIBER_NETLIST),$(FIBER_SPEF_$(corner)),,,,$(CHECK_FIBER_SDC),$(mode),$(corner),$(CHECKS)/flat/botda_fiber_$(mode)_$(corner).txt) || status=1;)) \
	tail -n 1 $(CHECKS)/flat/botda_fiber_*.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Reset distribution
# ------------------------------------------------------------------------------
# Arrival, depth, recovery and removal of each level's synchronized reset, in
# functional mode at the slow and fast corners, for the run record. The top
# is timed flat, so the partition's reset is seen at its place there too.
RESET          = $(CHECKS)/reset
RESET_FIBER    = u_reset_sync.stage2_q*
RESET_TOP      = u_spine.u_reset_sync.stage2_q* u_fiber0/u_reset_sync.stage2_q*

.PHONY: reset-report

reset-report: $(TOP_NETLIST) $(FIBER_NETLIST)
	@mkdir -p $(RESET)
	@status=0; \
	$(foreach corner,slow fast, \
	  RESET_SOURCES="$(RESET_FIBER)" FLAT_TOP=botda_fiber FLAT_NETLISTS="$(FIBER_NETLIST)" \
	    FLAT_SPEF=$(FIBER_SPEF_$(corner)) FLAT_SDC=$(CHECK_FIBER_SDC) SIGNOFF_MODE=func \
	    FLAT_CORNER=$(corner) FLAT_LIBERTY="$(LIBS_$(corner))" FLAT_REPORT=$(RESET)/botda_fiber_$(corner).txt \
	    $(CHECKS_PIN) $(TIMER) scripts/reset_timing.tcl > $(RESET)/botda_fiber_$(corner).log 2>&1 || status=1; \
	  RESET_SOURCES="$(RESET_TOP)" FLAT_TOP=botda FLAT_NETLISTS="$(TOP_NETLIST) $(FIBER_NETLIST)" \
	    FLAT_SPEF=$(TOP_SPEF_$(corner)) FLAT_PARTITION_SPEF=$(FIBER_SPEF_$(corner)) \
	    FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_SDC=$(CHECK_TOP_SDC) SIGNOFF_MODE=func \
	    FLAT_CORNER=$(corner) FLAT_LIBERTY="$(LIBS_$(corner))" FLAT_REPORT=$(RESET)/botda_$(corner).txt \
	    $(CHECKS_PIN) $(TIMER) scripts/reset_timing.tcl > $(RESET)/botda_$(corner).log 2>&1 || status=1;) \
	cat $(RESET)/botda_fiber_slow.txt $(RESET)/botda_fiber_fast.txt $(RESET)/botda_slow.txt $(RESET)/botda_fast.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Layout targets
# ------------------------------------------------------------------------------
# The drop and the grid currents come from sign-off's ir check where it has
# run, and for the partition otherwise from a run of its own at the timer's
# default activity.
TOP_PLACED_DEF      ?= $(firstword $(wildcard $(TOP_FINAL_DEF)) build/botda/place.def)
FIBER_GRID          ?= $(CHECKS)/grid/botda_fiber
FIBER_FINAL_SPEF    ?= build/botda_fiber/layout/results/ihp-sg13g2/botda_fiber/base/6_final.spef
FIBER_IR            ?= $(if $(wildcard build/signoff/botda_fiber/ir/VDD.voltage.csv),build/signoff/botda_fiber/ir,$(FIBER_GRID))
TOP_IR              ?= build/signoff/botda/ir

$(FIBER_GRID)/VDD.voltage.csv: $(FIBER_FINAL_DEF)
	@mkdir -p $(@D)
	SIGNOFF_MODE=func LEF_FILES="$(FIBER_LEFS_ALL)" LIB_FILES="$(LIBS_typ)" \
	  DEF_FILE=$< SDC_FILE=$(CHECK_FIBER_SDC) GRID_DIR=$(@D) GRID_NETS="VDD VSS" \
	  SPEF_FILE=$(FIBER_FINAL_SPEF) \
	  $(CHECKS_PIN) openroad -no_init -no_splash -threads 3 -exit scripts/power_grid.tcl > $(@D)/power_grid.log 2>&1 \
	  || { tail -n 20 $(@D)/power_grid.log; exit 1; }

TARGETS = python3 scripts/check_targets.py

check-targets: $(if $(filter $(FIBER_GRID),$(FIBER_IR)),$(FIBER_GRID)/VDD.voltage.csv)
	@mkdir -p $(CHECKS)/targets
	@status=0; \
	$(TARGETS) utilization --def $(FIBER_FINAL_DEF) $(addprefix --lef ,$(FIBER_LEFS_ALL)) \
	  --report $(CHECKS)/targets/utilization.txt || status=1; \
	$(TARGETS) channels --def $(TOP_PLACED_DEF) $(addprefix --lef ,$(TOP_LEFS_ALL)) \
	  --report $(CHECKS)/targets/channels.txt || status=1; \
	$(TARGETS) hold --def $(FIBER_FINAL_DEF) $(addprefix --lef ,$(FIBER_LEFS_ALL)) \
	  --report $(CHECKS)/targets/hold_botda_fiber.txt || status=1; \
	$(TARGETS) hold --def $(TOP_FINAL_DEF) $(addprefix --lef ,$(TOP_LEFS_ALL)) \
	  --report $(CHECKS)/targets/hold_botda.txt || status=1; \
	$(TARGETS) ir --voltage $(FIBER_IR)/VDD.voltage.csv --voltage $(FIBER_IR)/VSS.voltage.csv \
	  --report $(CHECKS)/targets/ir_botda_fiber.txt || status=1; \
	$(TARGETS) ir --voltage $(TOP_IR)/VDD.voltage.csv --voltage $(TOP_IR)/VSS.voltage.csv \
	  --report $(CHECKS)/targets/ir_botda.txt || status=1; \
	$(TARGETS) current --def $(FIBER_FINAL_DEF) $(addprefix --lef ,$(FIBER_LEFS_ALL)) \
	  --current $(FIBER_IR)/VDD.current.csv --current $(FIBER_IR)/VSS.current.csv \
	  --report $(CHECKS)/targets/current_botda_fiber.txt || status=1; \
	$(TARGETS) current --def $(TOP_FINAL_DEF) $(addprefix --lef ,$(TOP_LEFS_ALL)) \
	  --current $(TOP_IR)/VDD.current.csv --current $(TOP_IR)/VSS.current.csv \
	  --report $(CHECKS)/targets/current_botda.txt || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Equivalence of the routed netlists
# ------------------------------------------------------------------------------
# Sign-off's own rtl check leaves some products of the FFT and the fitter to
# random simulation, so both routed netlists are also proved here, the top
# with its partitions as black boxes and with one seeded fault that must fail.
check-equivalence:
	$(CHECKS_PIN) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_NETLIST=build/botda_fiber/final.v EQUIVALENCE_RUN=final
	$(CHECKS_PIN) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-top-fault

# ------------------------------------------------------------------------------
# Self-tests on faulty inputs
# ------------------------------------------------------------------------------
# Each check must fail on a swapped scan input, a register without reset, a
# missing parasitics file and the faulty target cases, and the reset report on
# a source that matches no register.
check-selftests: $(FIBER_NETLIST)
	@mkdir -p $(CHECKS)/selftests
	SCAN_NETLIST=$(FIBER_NETLIST) $(CHECKS_PIN) python3 -m pytest -q -p no:cacheprovider \
	  --basetemp=$(CHECKS)/selftests/pytest tests/test_check_targets.py tests/scan/test_scan_shift.py \
	  tests/xcheck/test_xcheck.py
	FLAT_TOP=botda_fiber FLAT_NETLISTS=$(FIBER_NETLIST) FLAT_SPEF=$(CHECKS)/selftests/absent.spef \
	  FLAT_SDC=$(CHECK_FIBER_SDC) SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_LIBERTY="$(LIBS_slow)" \
	  FLAT_REPORT=$(CHECKS)/selftests/flat_missing_spef.txt $(CHECKS_PIN) $(TIMER) scripts/flat_timing.tcl \
	  > $(CHECKS)/selftests/flat_missing_spef.log 2>&1; \
	  status=$$?; tail -n 2 $(CHECKS)/selftests/flat_missing_spef.txt; test $$status -eq 2 && \
	RESET_SOURCES="u_absent.stage2_q*" FLAT_TOP=botda_fiber FLAT_NETLISTS=$(FIBER_NETLIST) \
	  FLAT_SPEF=$(FIBER_SPEF_slow) FLAT_SDC=$(CHECK_FIBER_SDC) SIGNOFF_MODE=func FLAT_CORNER=slow \
	  FLAT_LIBERTY="$(LIBS_slow)" FLAT_REPORT=$(CHECKS)/selftests/reset_absent_source.txt \
	  $(CHECKS_PIN) $(TIMER) scripts/reset_timing.tcl > $(CHECKS)/selftests/reset_absent_source.log 2>&1; \
	  status=$$?; tail -n 2 $(CHECKS)/selftests/reset_absent_source.txt; test $$status -eq 1
