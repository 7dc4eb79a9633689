# ------------------------------------------------------------------------------
# accum.mk : unit bench of the single-port accumulator
# ------------------------------------------------------------------------------
# An include placed ahead of the Makefile's own rules must not take the
# default goal, so it is put back at the end of this file.
ACCUM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ACCUM_BENCH    = build/sp/accum
ACCUM_CPUS    ?= 4-7
ACCUM_PIN      = taskset -c $(ACCUM_CPUS)
ACCUM_TIMEOUT ?= 120
ACCUM_RTL      = rtl/sp/fiber_accum.sv
ACCUM_TB       = tests/accum_sp/accum_tb.sv

.PHONY: sp-accum-bench sp-accum-bench-fault

# ------------------------------------------------------------------------------
# Models and file lists
# ------------------------------------------------------------------------------
ACCUM_CELLS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ACCUM_SRAMS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ACCUM_MODELS = $(ACCUM_SRAMS)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
               $(ACCUM_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call accum_list,FILE,ACCUMULATOR): a file list for the simulator
define accum_list
	for file in $(ACCUM_MODELS) $(2) $(ACCUM_TB); do test -f $$file || { echo "$$file: missing"; exit 1; }; done; \
	{ echo +define+FUNCTIONAL; echo -v $(ACCUM_CELLS)/sg13g2_udp.v; echo -v $(ACCUM_CELLS)/sg13g2_stdcell.v; \
	  for model in $(ACCUM_MODELS); do echo -v $$model; done; \
	  for file in rtl/botda_clock_gate.sv rtl/sp/botda_sum_ram.sv $(2) $(ACCUM_TB); do echo $$file; done; } > $(1)
endef

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# Each run sets the bench's own seed and the simulator's to the same number.
# The first three draw windows of random sizes, shots and gaps with idle
# frames and credit stalls. The resets run cycles through a reset in the
# clear, in the accumulation, in the drain and in the wait for the drain.
# The large run takes one bin past 2^30 on every tone and the wrap run past
# 2^32. Only the test_mode run sets test_mode.
ACCUM_RUNS      = random_1 random_2 random_3 resets_1 resets_2 large wrap test_mode
accum_random_1  = +mode=random +seed=11 +windows=200
accum_random_2  = +mode=random +seed=12 +windows=200
accum_random_3  = +mode=random +seed=13 +windows=200
accum_resets_1  = +mode=resets +seed=21 +windows=120
accum_resets_2  = +mode=resets +seed=22 +windows=120
accum_large     = +mode=large +seed=31 +windows=3
accum_wrap      = +mode=wrap +seed=41 +windows=3
accum_test_mode = +mode=test +seed=51 +windows=8

accum_seed = $(patsubst +seed=%,%,$(filter +seed=%,$(1)))

# $(call accum_run,NAME,LIST,FOLDER): one run, its log and its result line
# in FOLDER/runs.txt. A run passes when the simulator ends normally with
# BENCH PASS as its last line, so a build error or a time-out fails.
define accum_run
	start=$$(date +%s); \
	$(ACCUM_PIN) timeout $(ACCUM_TIMEOUT) \
	  $(subst {seed},$(call accum_seed,$(accum_$(1))),$(subst {top},accum_tb,$(subst {files},$(2),$(RTL_SIMULATE)))) \
	  $(accum_$(1)) > $(3)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3)/$(1).log)" = "BENCH PASS" ]; then verdict=pass; \
	else verdict="FAIL (exit $$status)"; fi; \
	echo "$(1): $$verdict in $$seconds s, $(accum_$(1))" | tee -a $(3)/runs.txt
endef

sp-accum-bench:
	mkdir -p $(ACCUM_BENCH)
	rm -f $(ACCUM_BENCH)/runs.txt
	$(call accum_list,$(ACCUM_BENCH)/files.f,$(ACCUM_RTL))
	@$(foreach run,$(ACCUM_RUNS),$(call accum_run,$(run),$(ACCUM_BENCH)/files.f,$(ACCUM_BENCH));)
	@grep -h -e '^accum_tb: ' -e '^checked: ' -e '^sum writes ' -e '^resets: ' -e '^first edges: ' -e '^test_mode: ' \
	  -e '^accesses while ' $(addprefix $(ACCUM_BENCH)/,$(addsuffix .log,$(ACCUM_RUNS))) || true
	@cat $(ACCUM_BENCH)/runs.txt
	! grep -v ': pass in ' $(ACCUM_BENCH)/runs.txt
	test $$(grep -c ': pass in ' $(ACCUM_BENCH)/runs.txt) -eq $(words $(ACCUM_RUNS))

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------
# Four broken copies of the accumulator, each of which must fail every run
# named for it, with the message that its fault gives:
#   bit62         bit 62 of the sum register stuck at 0, bit 30 of the odd half
#   zero_late     the drain's zero written at E3 of the odd tone's read
#   zero_skipped  no drain zero at all
#   swapped       held and current powers swapped between the halves
# The late zero takes the address and flags of the read stage, as an
# accumulated word does, and lands on the read of the word's next pair in
# the same bank when the credits come back to back. A copy whose edits did
# not all take fails the target.
ACCUM_FAULT  = $(ACCUM_BENCH)/fault
ACCUM_FAULTS = bit62 zero_late zero_skipped swapped

accum_fault_runs_bit62        = large wrap
accum_fault_runs_zero_late    = random_1 resets_1
accum_fault_runs_zero_skipped = random_1 resets_1
accum_fault_runs_swapped      = random_1 resets_1

# the result line of a failed run, kept out of the loops for its parenthesis
accum_failed = FAIL (exit [1-9]

accum_fault_message_bit62        = sum write of word [0-9]* due with
accum_fault_message_zero_late    = MEN with WEN and REN both 1
accum_fault_message_zero_skipped = drain zero write of word [0-9]* due
accum_fault_message_swapped      = sum write of word [0-9]* due with

sp-accum-bench-fault:
	mkdir -p $(addprefix $(ACCUM_FAULT)/,$(ACCUM_FAULTS))
	sed "s/sum_q\[63:32\] <= read_word_data\[63:32\] + {12'd0, read_odd_q};/sum_q[63:32] <= (read_word_data[63:32] + {12'd0, read_odd_q}) \& 32'hbfff_ffff;/" \
	  $(ACCUM_RTL) > $(ACCUM_FAULT)/bit62/fiber_accum.sv
	sed -e "s/| (drain_zero & (read_bank == 1'(bank)));/| (read_sum_q \& read_half_q \& (read_bank_q == 1'(bank)));/" \
	  -e "s/write_word_q <= read_address;/write_word_q <= read_word_q;/" \
	  $(ACCUM_RTL) > $(ACCUM_FAULT)/zero_late/fiber_accum.sv
	sed "s/assign drain_zero = sum_issue & read_half;/assign drain_zero = 1'b0;/" \
	  $(ACCUM_RTL) > $(ACCUM_FAULT)/zero_skipped/fiber_accum.sv
	sed -e "s/assign even_power = power_tone\[0\] ? held_power_q\[pair\] : power;/assign even_power = power_tone[0] ? power : held_power_q[pair];/" \
	  -e "s/assign odd_power  = power_tone\[0\] ? power : held_power_q\[pair\];/assign odd_power  = power_tone[0] ? held_power_q[pair] : power;/" \
	  $(ACCUM_RTL) > $(ACCUM_FAULT)/swapped/fiber_accum.sv
	set -e; for name in $(ACCUM_FAULTS); do \
	  ! cmp -s $(ACCUM_RTL) $(ACCUM_FAULT)/$$name/fiber_accum.sv || { echo "$$name: no edit"; exit 1; }; \
	done
	test $$(diff $(ACCUM_RTL) $(ACCUM_FAULT)/zero_late/fiber_accum.sv | grep -c '^>') -eq 2
	test $$(diff $(ACCUM_RTL) $(ACCUM_FAULT)/swapped/fiber_accum.sv | grep -c '^>') -eq 2
	set -e; $(foreach name,$(ACCUM_FAULTS),\
	  $(call accum_list,$(ACCUM_FAULT)/$(name)/files.f,$(ACCUM_FAULT)/$(name)/fiber_accum.sv); \
	  grep -qx '$(ACCUM_FAULT)/$(name)/fiber_accum.sv' $(ACCUM_FAULT)/$(name)/files.f; \
	  ! grep -qx '$(ACCUM_RTL)' $(ACCUM_FAULT)/$(name)/files.f;)
	rm -f $(addsuffix /runs.txt,$(addprefix $(ACCUM_FAULT)/,$(ACCUM_FAULTS)))
	@$(foreach name,$(ACCUM_FAULTS),$(foreach run,$(accum_fault_runs_$(name)),\
	  $(call accum_run,$(run),$(ACCUM_FAULT)/$(name)/files.f,$(ACCUM_FAULT)/$(name));))
	@echo "Every run of each broken copy must fail with its fault's message:"
	set -e; $(foreach name,$(ACCUM_FAULTS),$(foreach run,$(accum_fault_runs_$(name)),\
	  grep -q "^$(run): $(accum_failed)" $(ACCUM_FAULT)/$(name)/runs.txt; \
	  test "$$(tail -n 1 $(ACCUM_FAULT)/$(name)/$(run).log)" = "BENCH FAIL"; \
	  grep -q "$(accum_fault_message_$(name))" $(ACCUM_FAULT)/$(name)/$(run).log; \
	  grep -m 1 "$(accum_fault_message_$(name))" $(ACCUM_FAULT)/$(name)/$(run).log | sed 's|^|$(name) $(run): |';))

.DEFAULT_GOAL := $(ACCUM_DEFAULT_GOAL)
