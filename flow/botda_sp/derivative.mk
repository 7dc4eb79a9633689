# ------------------------------------------------------------------------------
# derivative.mk : release 3.0, the single-port derivative
# ------------------------------------------------------------------------------

SP            = build/sp
SP_FIBER      = $(SP)/botda_fiber
SP_FIBER_FLOW = flow/botda_fiber_sp
SP_SRAM       = RM_IHPSG13_1P_1024x64_c2_bm_bist

sp_design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# The partition's stage rules on the derivative's folder, settings,
# constraints and sum banks. The scripts of release 2.1 and of the base that
# serve unchanged are named from their own folders.
SP_FIBER_RTL  = $(call sp_design_files,designs/botda_fiber_sp.json)
SP_FIBER_VARS = FIBER=$(SP_FIBER) FIBER_CONFIG=$(SP_FIBER_FLOW)/config.mk \
                FIBER_SDC=constraints/botda_fiber_sp.sdc FIBER_RTL="$(SP_FIBER_RTL)" \
                RUNS=$(SP)/runs.txt SRAM_NAME=$(SP_SRAM) \
                FIBER_RESET_TREE_TCL="flow/botda_fiber_115/reset_tree.tcl $(FIBER_FLOW)/reset_tree.tcl" \
                FIBER_CTS_EXTRA="$(addprefix $(SP_FIBER_FLOW)/,post_cts.tcl read_skew.tcl clock_pad.tcl) \
                                 flow/botda_fiber_115/port_buffers.tcl" \
                FIBER_FLOORPLAN_EXTRA="$(addprefix $(SP_FIBER_FLOW)/,outline.tcl floorplan.tcl) \
                                       $(addprefix flow/botda_115/,post_floorplan.tcl tie_share.tcl)" \
                SYNTH_EFFORT=$(SYNTH_EFFORT_GRADE115)

SP_FIBER_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SP_FIBER_VARS)

# The inner make defines the stage rules for the derivative's folder, so the
# outer rule stands only outside it.
ifneq ($(FIBER),$(SP_FIBER))

# Each stage of the derivative's partition by the name of its target: make
# sp-fiber-place runs place-fiber on the derivative, and so on.
sp-fiber-%: FORCE
	$(SP_FIBER_MAKE) $*-fiber

endif

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
# The legalized placement against the derivative's targets, and a copy with
# the north bank turned R180, which the check must fail.
SP_FLOORPLAN_ARGS  = --config $(SP_FIBER_FLOW)/config.mk --targets $(SP_FIBER_FLOW)/floorplan_targets.toml
SP_FLOORPLAN_FAULT = $(SP_FIBER)/faults/bank_turned

.PHONY: sp-fiber-floorplan-check sp-fiber-floorplan-fault

sp-fiber-floorplan-check:
	$(SP_FIBER_MAKE) place-fiber
	$(FIBER_PIN) python3 scripts/check_floorplan.py --def $(SP_FIBER)/place.def $(SP_FLOORPLAN_ARGS) \
	  --report $(SP_FIBER)/reports/floorplan_check.txt

sp-fiber-floorplan-fault:
	$(SP_FIBER_MAKE) place-fiber
	@mkdir -p $(dir $(SP_FLOORPLAN_FAULT))
	sed '/ $(SP_SRAM) + FIXED /s/ N ;$$/ S ;/' $(SP_FIBER)/place.def > $(SP_FLOORPLAN_FAULT).def
	! cmp -s $(SP_FIBER)/place.def $(SP_FLOORPLAN_FAULT).def
	! $(FIBER_PIN) python3 scripts/check_floorplan.py --def $(SP_FLOORPLAN_FAULT).def $(SP_FLOORPLAN_ARGS) \
	  --report $(SP_FLOORPLAN_FAULT).txt
	grep -q 'north row is R180, not R0' $(SP_FLOORPLAN_FAULT).txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The derivative's benches with their broken copies, the sign-off command's
# lock, design, bench, mutant and coverage items of both levels, and the
# partition's flow to its legalized placement with its equivalence, early
# and floorplan checks.
CI_STEPS += sp-bench sp-signoff-fiber sp-signoff-top sp-flow

SP_CI = $(CI)/sp

ci-sp-bench: $(ECO_SRC)/applied
	signoff validate signoff/botda_fiber_sp.toml
	signoff validate signoff/botda_sp.toml
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sp-compare sp-compare-fault \
	  sp-bank-monitor sp-bank-monitor-fault sp-accum-bench sp-accum-bench-fault

ci-sp-signoff-fiber: $(ECO_SRC)/applied
	signoff run signoff/botda_fiber_sp.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SP_CI)/signoff_fiber

ci-sp-signoff-top: $(ECO_SRC)/applied
	signoff run signoff/botda_sp.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SP_CI)/signoff_top

ci-sp-flow:
	$(SP_FIBER_MAKE) place-fiber $(SP_FIBER)/global_place.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sp-equivalence-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber $(SP_EQUIVALENCE) \
	  EQUIVALENCE_NETLIST=$(SP_FIBER)/global_place.v EQUIVALENCE_RUN=sp_global_place
	signoff run signoff/botda_fiber_sp.toml --early $(SP_FIBER)/global_place.def --out $(SP_CI)/early_fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sp-fiber-floorplan-check sp-fiber-floorplan-fault
