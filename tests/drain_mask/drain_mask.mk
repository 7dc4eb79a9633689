# ------------------------------------------------------------------------------
# drain_mask.mk : drain mask bench of the top on three designs
# ------------------------------------------------------------------------------
# An include placed ahead of the Makefile's own rules must not take the
# default goal, so it is put back at the end of this file.
DRAIN_MASK_DEFAULT_GOAL := $(.DEFAULT_GOAL)

DRAIN_MASK_CPUS    ?= 0-3
DRAIN_MASK_BEFORE  ?= f7941c8
DRAIN_MASK_TIMEOUT ?= 120
DRAIN_MASK_PIN      = taskset -c $(DRAIN_MASK_CPUS)
DRAIN_MASK_BUILD    = build/drain_mask
DRAIN_MASK_TB       = tests/drain_mask/botda_drain_mask_tb.sv
DRAIN_MASK_TESTS    = unused_fiber pump_stop rejoin clear_at_frame
DRAIN_MASK_REPAIRED = unused_fiber pump_stop
DRAIN_MASK_DESIGNS  = botda botda_115 botda_sp
DRAIN_MASK_RUNS     = $(foreach design,$(DRAIN_MASK_DESIGNS),$(addprefix $(design)_,$(DRAIN_MASK_TESTS)))

.PHONY: drain-mask-bench drain-mask-before

# ------------------------------------------------------------------------------
# Models and file lists
# ------------------------------------------------------------------------------
# The grades keep two-port sum banks and the derivative single-port ones. All
# three share the single-port result SRAM.
DRAIN_MASK_RESULT_RAM = $(SP_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v
drain_mask_models_botda     = $(SP_MODELS_2P) $(DRAIN_MASK_RESULT_RAM) \
                              $(SP_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
drain_mask_models_botda_115 = $(drain_mask_models_botda)
drain_mask_models_botda_sp  = $(SP_MODELS_1P) $(DRAIN_MASK_RESULT_RAM)

# $(call drain_mask_list,FOLDER,ROOT,DESIGN): the file list FOLDER/DESIGN.f of
# the RTL that ROOT/designs/DESIGN.json names, with the bench
drain_mask_list = python3 -c "import json; print('\n'.join('$(2)' + name for name in \
                  json.load(open('$(2)designs/$(3).json'))['files']))" > $(1)/$(3).rtl && \
                  $(call sp_list,$(1)/$(3).f,$(drain_mask_models_$(3)),$$(cat $(1)/$(3).rtl) $(DRAIN_MASK_TB)) && \
                  for file in $(drain_mask_models_$(3)) $$(cat $(1)/$(3).rtl) $(DRAIN_MASK_TB); do \
                    test -f $$file || { echo "$$file: missing"; exit 1; }; done

# $(call drain_mask_run,FOLDER,DESIGN,TEST): one run, its log and its result
# line in FOLDER/runs.txt. A run passes when the simulator ends normally with
# BENCH PASS as its last line, and ends in BENCH FAIL when it exits non-zero
# with BENCH FAIL as its last line. Anything else is a run that failed to
# finish (a crash, a build error or the wall-time limit).
define drain_mask_run
	start=$$(date +%s%N); \
	$(DRAIN_MASK_PIN) timeout $(DRAIN_MASK_TIMEOUT) \
	  $(subst {seed},1,$(subst {top},botda_drain_mask_tb,$(subst {files},$(1)/$(2).f,$(RTL_SIMULATE)))) \
	  +test=$(3) > $(1)/$(2)_$(3).log 2>&1; status=$$?; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	last="$$(tail -n 1 $(1)/$(2)_$(3).log)"; \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; \
	elif [ $$status -ne 0 ] && [ "$$last" = "BENCH FAIL" ]; then verdict="BENCH FAIL (exit $$status)"; \
	else verdict="FAIL (exit $$status, no verdict)"; fi; \
	echo "$(2) $(3): $$verdict in $$((tenths / 10)).$$((tenths % 10)) s" | tee -a $(1)/runs.txt
endef

# $(call drain_mask_all,FOLDER,ROOT): every test on every design
define drain_mask_all
	rm -f $(1)/runs.txt $(1)/*.log
	@$(foreach design,$(DRAIN_MASK_DESIGNS),$(call drain_mask_list,$(1),$(2),$(design)) && ) \
	  echo "file lists $(foreach design,$(DRAIN_MASK_DESIGNS),$(1)/$(design).f)"
	@$(foreach design,$(DRAIN_MASK_DESIGNS),$(foreach test,$(DRAIN_MASK_TESTS),\
	  $(call drain_mask_run,$(1),$(design),$(test));))
	@for run in $(DRAIN_MASK_RUNS); do \
	  echo "$$run: $$(grep -h '^test .*cycles checked' $(1)/$$run.log || echo 'no summary')"; done
endef

# ------------------------------------------------------------------------------
# Current RTL
# ------------------------------------------------------------------------------
DRAIN_MASK_NOW = $(DRAIN_MASK_BUILD)/bench

drain-mask-bench:
	mkdir -p $(DRAIN_MASK_NOW)
	$(call drain_mask_all,$(DRAIN_MASK_NOW),)
	@cat $(DRAIN_MASK_NOW)/runs.txt
	! grep -v ': pass in ' $(DRAIN_MASK_NOW)/runs.txt
	test $$(grep -c ': pass in ' $(DRAIN_MASK_NOW)/runs.txt) -eq $(words $(DRAIN_MASK_RUNS))

# ------------------------------------------------------------------------------
# RTL before the drain schedule's repair
# ------------------------------------------------------------------------------
# The older RTL and design descriptions are taken from the commit into the
# build folder. There the spine waits for a fiber whose window never closes,
# so the tests of an unused fiber and of a stopped pump must fail.
DRAIN_MASK_OLD = $(DRAIN_MASK_BUILD)/before

drain-mask-before:
	rm -rf $(DRAIN_MASK_OLD)
	mkdir -p $(DRAIN_MASK_OLD)
	git archive -o $(DRAIN_MASK_OLD)/source.tar $(DRAIN_MASK_BEFORE) rtl designs
	tar -xf $(DRAIN_MASK_OLD)/source.tar -C $(DRAIN_MASK_OLD)
	@echo "RTL of commit $$(git rev-parse --short $(DRAIN_MASK_BEFORE)) in $(DRAIN_MASK_OLD)"
	$(call drain_mask_all,$(DRAIN_MASK_OLD),$(DRAIN_MASK_OLD)/)
	@cat $(DRAIN_MASK_OLD)/runs.txt
	@echo "Failures before the repair:"
	@grep -H 'check failed at edge' $(foreach design,$(DRAIN_MASK_DESIGNS),\
	  $(foreach test,$(DRAIN_MASK_REPAIRED),$(DRAIN_MASK_OLD)/$(design)_$(test).log)) || true
	set -e; for design in $(DRAIN_MASK_DESIGNS); do for test in $(DRAIN_MASK_REPAIRED); do \
	  grep -q "^$$design $$test: BENCH FAIL (exit [1-9]" $(DRAIN_MASK_OLD)/runs.txt \
	    || { echo "$$design $$test: expected to end in BENCH FAIL before the repair"; exit 1; }; \
	  grep -q 'check failed at edge' $(DRAIN_MASK_OLD)/$${design}_$$test.log; \
	done; done

# ------------------------------------------------------------------------------
# Listed mutants
# ------------------------------------------------------------------------------
# Mutants of the withdraw logic that sign-off's draws left alive, each on the
# RTL of the three designs with the tests of an unused fiber and a stopped
# pump. The fault list holds a mutant of a comment, which no test can kill,
# so the script must report it.
drain_mask_mutant_args = --design $(1) --bench $(DRAIN_MASK_TB) --test unused_fiber --test pump_stop \
                         $(addprefix --library ,$(SP_CELLS)/sg13g2_udp.v $(SP_CELLS)/sg13g2_stdcell.v \
                                                $(drain_mask_models_$(1))) \
                         --pin "$(DRAIN_MASK_PIN)" --timeout $(DRAIN_MASK_TIMEOUT)
DRAIN_MASK_MUTANT_ARGS = $(call drain_mask_mutant_args,botda)

.PHONY: drain-mask-mutants drain-mask-mutants-fault

drain-mask-mutants:
	rm -rf $(DRAIN_MASK_BUILD)/mutants
	set -e; $(foreach design,$(DRAIN_MASK_DESIGNS), \
	  echo "$(design):"; python3 tests/drain_mask/mutants.py --list tests/drain_mask/mutants.txt \
	    --work $(DRAIN_MASK_BUILD)/mutants/$(design) $(call drain_mask_mutant_args,$(design));)

drain-mask-mutants-fault:
	rm -rf $(DRAIN_MASK_BUILD)/mutants_fault
	python3 tests/drain_mask/mutants.py --list tests/drain_mask/mutants_fault.txt \
	  --work $(DRAIN_MASK_BUILD)/mutants_fault $(DRAIN_MASK_MUTANT_ARGS) > $(DRAIN_MASK_BUILD)/mutants_fault.txt; \
	  status=$$?; cat $(DRAIN_MASK_BUILD)/mutants_fault.txt; test $$status -eq 1
	grep -q '^comment_only: SURVIVED' $(DRAIN_MASK_BUILD)/mutants_fault.txt

.DEFAULT_GOAL := $(DRAIN_MASK_DEFAULT_GOAL)
