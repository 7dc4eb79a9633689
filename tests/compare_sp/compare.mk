# ------------------------------------------------------------------------------
# compare.mk : single-port derivative benches and their faults
# ------------------------------------------------------------------------------
# An include placed ahead of the Makefile's own rules must not take the
# default goal, so it is put back at the end of this file.
SP_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SP_BENCH      = build/sp/bench
SP_CPUS      ?= 0-3
SP_PIN        = taskset -c $(SP_CPUS)
SP_TIMEOUT   ?= 300
SP_DESIGN     = designs/botda_fiber_sp.json
SP_REFERENCE  = designs/botda_fiber_115.json
SP_ACCUM      = rtl/sp/fiber_accum.sv
SP_MAIN_BENCH = build/eco/src/tb/botda_fiber_tb.sv
SP_MONITOR    = tb/sum_bank_monitor_sp.sv

.PHONY: sp-compare sp-compare-fault sp-bank-monitor sp-bank-monitor-fault

# ------------------------------------------------------------------------------
# Models and file lists
# ------------------------------------------------------------------------------
SP_CELLS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SP_SRAMS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SP_MODELS_1P = $(SP_SRAMS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(SP_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SP_MODELS_2P = $(SP_SRAMS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
               $(SP_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

sp_design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

# $(call sp_list,FILE,MODELS,SOURCES): a file list for the simulator
define sp_list
	{ echo +define+FUNCTIONAL; echo -v $(SP_CELLS)/sg13g2_udp.v; echo -v $(SP_CELLS)/sg13g2_stdcell.v; \
	  for model in $(2); do echo -v $$model; done; \
	  for file in $(3); do echo $$file; done; } > $(1)
endef

# $(call sp_simulate,LIST,TOP,SEED): the simulator on a file list
sp_simulate = $(SP_PIN) timeout $(SP_TIMEOUT) \
              $(subst {seed},$(3),$(subst {top},$(2),$(subst {files},$(1),$(RTL_SIMULATE))))

# $(call sp_run,NAME,LIST,TOP,PLUSARGS,FOLDER): one run, its log and its
# result line in FOLDER/runs.txt. A run passes when the simulator ends
# normally with BENCH PASS as its last line.
define sp_run
	start=$$(date +%s); \
	$(call sp_simulate,$(2),$(3),1) $(4) > $(5)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(5)/$(1).log)" = "BENCH PASS" ]; then verdict=pass; \
	else verdict="FAIL (exit $$status)"; fi; \
	echo "$(1): $$verdict in $$seconds s, $(4)" | tee -a $(5)/runs.txt
endef

# ------------------------------------------------------------------------------
# Comparison with release 2.1
# ------------------------------------------------------------------------------
# Release 2.1's partition is renamed with the r21_ prefix, so that both
# partitions build together. The runs alternate fibers, so that the inner
# edges forward an outer partition's flits too. Each run takes well under a
# minute.
SP_COMPARE    = $(SP_BENCH)/compare
SP_COMPARE_TB = tests/compare_sp/compare_tb.sv

SP_COMPARE_RUNS      = windows_1 windows_2 windows_3 windows_4 resets_1 resets_2 resets_3
sp_compare_windows_1 = +mode=windows +seed=101 +fiber=0 +windows=96
sp_compare_windows_2 = +mode=windows +seed=102 +fiber=1 +windows=96
sp_compare_windows_3 = +mode=windows +seed=103 +fiber=2 +windows=96
sp_compare_windows_4 = +mode=windows +seed=104 +fiber=3 +windows=96
sp_compare_resets_1  = +mode=resets +seed=201 +fiber=0 +windows=48
sp_compare_resets_2  = +mode=resets +seed=202 +fiber=1 +windows=48
sp_compare_resets_3  = +mode=resets +seed=203 +fiber=2 +windows=48

# $(call sp_compare_list,LIST,DERIVATIVE_FILES)
sp_compare_list = $(call sp_list,$(1),$(SP_MODELS_2P) $(SP_MODELS_1P),\
                  $$(cat $(SP_COMPARE)/r21/files.f) $(2) $(SP_MONITOR) $(SP_COMPARE_TB))

$(SP_COMPARE)/r21/files.f: $(call sp_design_files,$(SP_REFERENCE)) $(SP_REFERENCE) tests/compare_sp/prefix_modules.py
	rm -rf $(SP_COMPARE)/r21
	mkdir -p $(SP_COMPARE)/r21
	python3 tests/compare_sp/prefix_modules.py --design $(SP_REFERENCE) --prefix r21_ \
	  --out $(SP_COMPARE)/r21 --list $@.tmp
	grep -q '^module r21_botda_fiber ' $(SP_COMPARE)/r21/rtl/grade115/botda_fiber.sv
	mv $@.tmp $@

sp-compare: $(SP_COMPARE)/r21/files.f
	rm -f $(SP_COMPARE)/runs.txt
	$(call sp_compare_list,$(SP_COMPARE)/compare.f,$(call sp_design_files,$(SP_DESIGN)))
	@$(foreach run,$(SP_COMPARE_RUNS),$(call sp_run,$(run),$(SP_COMPARE)/compare.f,compare_tb,$(sp_compare_$(run)),$(SP_COMPARE));)
	@grep -h -e '^compare ' -e '^windows drained' -e '^resets by phase' -e '^accesses after' -e '^sum banks' \
	  $(addprefix $(SP_COMPARE)/,$(addsuffix .log,$(SP_COMPARE_RUNS)))
	@cat $(SP_COMPARE)/runs.txt
	! grep -v ': pass in ' $(SP_COMPARE)/runs.txt
	test $$(grep -c ': pass in ' $(SP_COMPARE)/runs.txt) -eq $(words $(SP_COMPARE_RUNS))

# One word's halves swapped as it is written must fail the comparison. Word
# 1 holds tones 4 and 5 of bin 0 in bank 0 and tones 6 and 7 in bank 1,
# which every window sums.
SP_COMPARE_FAULT = $(SP_COMPARE)/swapped_halves

sp-compare-fault: $(SP_COMPARE)/r21/files.f
	mkdir -p $(SP_COMPARE_FAULT)
	rm -f $(SP_COMPARE_FAULT)/runs.txt
	sed "s/assign write_data   = sum_q & {64{write_sum_q}};/assign write_data   = (write_word_q == 10'd1 ? {sum_q[31:0], sum_q[63:32]} : sum_q) \& {64{write_sum_q}};/" \
	  $(SP_ACCUM) > $(SP_COMPARE_FAULT)/fiber_accum.sv
	! cmp -s $(SP_ACCUM) $(SP_COMPARE_FAULT)/fiber_accum.sv
	$(call sp_compare_list,$(SP_COMPARE_FAULT)/compare.f,\
	  $(patsubst $(SP_ACCUM),$(SP_COMPARE_FAULT)/fiber_accum.sv,$(call sp_design_files,$(SP_DESIGN))))
	grep -qx '$(SP_COMPARE_FAULT)/fiber_accum.sv' $(SP_COMPARE_FAULT)/compare.f
	! grep -qx '$(SP_ACCUM)' $(SP_COMPARE_FAULT)/compare.f
	@$(call sp_run,windows_1,$(SP_COMPARE_FAULT)/compare.f,compare_tb,$(sp_compare_windows_1),$(SP_COMPARE_FAULT))
	@echo "The comparison must fail on the swapped halves:"
	grep -m 3 'outputs differ' $(SP_COMPARE_FAULT)/windows_1.log
	grep -h '^compare ' $(SP_COMPARE_FAULT)/windows_1.log
	grep -q '^windows_1: FAIL (exit [1-9]' $(SP_COMPARE_FAULT)/runs.txt
	test "$$(tail -n 1 $(SP_COMPARE_FAULT)/windows_1.log)" = "BENCH FAIL"

# ------------------------------------------------------------------------------
# Sum bank monitor in the partition bench
# ------------------------------------------------------------------------------
# The locked partition bench runs on the derivative with the monitor bound
# into both banks. It reads its cases from tests/cases, relative to the top
# folder.
SP_MONITOR_RUNS = tones short_windows reset_mid_window chain
SP_BANKS        = $(SP_BENCH)/bank_monitor

# $(call sp_monitor_runs,LIST,FOLDER)
define sp_monitor_runs
	rm -f $(2)/runs.txt
	@$(foreach test,$(SP_MONITOR_RUNS),$(call sp_run,$(test),$(1),botda_fiber_tb,+test=$(test),$(2));)
	@grep -h -e '^test ' -e '^sum banks: ' -m 3 -e 'ERROR: .*sum banks: ' \
	  $(addprefix $(2)/,$(addsuffix .log,$(SP_MONITOR_RUNS))) || true
endef

sp-bank-monitor: build/eco/src/applied
	mkdir -p $(SP_BANKS)
	$(call sp_list,$(SP_BANKS)/files.f,$(SP_MODELS_1P),$(call sp_design_files,$(SP_DESIGN)) $(SP_MONITOR) $(SP_MAIN_BENCH))
	$(call sp_monitor_runs,$(SP_BANKS)/files.f,$(SP_BANKS))
	! grep -v ': pass in ' $(SP_BANKS)/runs.txt
	test $$(grep -c ': pass in ' $(SP_BANKS)/runs.txt) -eq $(words $(SP_MONITOR_RUNS))

# Two broken schedules, each of which must fail the monitor in every run:
# the drain writes a word's zero after its first read, where the second read
# of the same bank may fall, and the drain leaves out the read of each odd
# tone. The second changes no port, since the odd tone's word is still
# held at the bank's output.
SP_BANKS_FAULT = $(SP_BENCH)/bank_monitor_fault

sp-bank-monitor-fault: build/eco/src/applied
	mkdir -p $(SP_BANKS_FAULT)/early_zero $(SP_BANKS_FAULT)/odd_read
	sed 's/assign drain_zero = sum_issue & read_half;/assign drain_zero = sum_issue \& ~read_half;/' \
	  $(SP_ACCUM) > $(SP_BANKS_FAULT)/early_zero/fiber_accum.sv
	sed 's/read_enable\[bank\] = (accumulate_read | sum_issue) &/read_enable[bank] = (accumulate_read | (sum_issue \& ~read_half)) \&/' \
	  $(SP_ACCUM) > $(SP_BANKS_FAULT)/odd_read/fiber_accum.sv
	set -e; for name in early_zero odd_read; do \
	  ! cmp -s $(SP_ACCUM) $(SP_BANKS_FAULT)/$$name/fiber_accum.sv || { echo "$$name: no edit"; exit 1; }; \
	done
	$(foreach name,early_zero odd_read,\
	  $(call sp_list,$(SP_BANKS_FAULT)/$(name)/files.f,$(SP_MODELS_1P),\
	    $(patsubst $(SP_ACCUM),$(SP_BANKS_FAULT)/$(name)/fiber_accum.sv,$(call sp_design_files,$(SP_DESIGN))) \
	    $(SP_MONITOR) $(SP_MAIN_BENCH)) && \
	  grep -qx '$(SP_BANKS_FAULT)/$(name)/fiber_accum.sv' $(SP_BANKS_FAULT)/$(name)/files.f;)
	$(call sp_monitor_runs,$(SP_BANKS_FAULT)/early_zero/files.f,$(SP_BANKS_FAULT)/early_zero)
	$(call sp_monitor_runs,$(SP_BANKS_FAULT)/odd_read/files.f,$(SP_BANKS_FAULT)/odd_read)
	@echo "Every run of both broken schedules must fail in the monitor:"
	set -e; for test in $(SP_MONITOR_RUNS); do \
	  grep -q "^$$test: FAIL (exit [1-9]" $(SP_BANKS_FAULT)/early_zero/runs.txt; \
	  grep -q 'sum banks: bank [01] of .* read and written in one cycle' $(SP_BANKS_FAULT)/early_zero/$$test.log; \
	  grep -q "^$$test: FAIL (exit [1-9]" $(SP_BANKS_FAULT)/odd_read/runs.txt; \
	  grep -q 'sum banks: bank [01] read [0-9]* times in a window' $(SP_BANKS_FAULT)/odd_read/$$test.log; \
	done

.DEFAULT_GOAL := $(SP_DEFAULT_GOAL)
