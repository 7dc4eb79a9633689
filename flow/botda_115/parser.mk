# ------------------------------------------------------------------------------
# parser.mk : release 2.1, word clock gates of the packet parser
# ------------------------------------------------------------------------------
# The grade's parser clocks each byte of its packet buffer through a clock
# gate. Its proof and unit bench against release 2.0's parser and the gates'
# mutants against the top bench and the unit bench run here, into a folder
# of their own.

G115_PARSER      = build/g115/parser
PARSER_CPUS     ?= 0-3
PARSER_JOBS     ?= 4
PARSER_PIN       = taskset -c $(PARSER_CPUS)
PARSER_PROOF     = tests/parser
PARSER_RTL       = rtl/grade115/spine_axis_rx.sv

.PHONY: g115-parser-proof g115-parser-bench g115-gate-mutants

# ------------------------------------------------------------------------------
# Proof of equal function
# ------------------------------------------------------------------------------
# SymbiYosys runs in the proof's folder, because the job file names its
# sources from there. Each broken copy replaces the gated parser in a copy of
# the job file and must give a counterexample from reset, not only a failed
# induction step. The verdict lines are kept in proof.txt.

# $(call parser_sby,JOB,NAME): one proof into $(G115_PARSER)/NAME
parser_sby = (cd $(PARSER_PROOF) && $(PARSER_PIN) sby -f $(abspath $(1)) -d $(abspath $(G115_PARSER)/$(2)) \
             > $(abspath $(G115_PARSER)/$(2).log) 2>&1)

# $(call parser_verdict,NAME): the verdict lines of one proof
parser_verdict = grep -h -e 'summary: Elapsed clock time' -e 'returned' -e 'failed assertion' -e 'DONE' \
                 $(G115_PARSER)/$(1).log | sed "s|^SBY *[0-9:]* \[[^]]*\] |$(1): |" | tee -a $(G115_PARSER)/proof.txt

g115-parser-proof:
	@mkdir -p $(G115_PARSER)/broken_enable $(G115_PARSER)/broken_marker
	rm -f $(G115_PARSER)/proof.txt
	$(call parser_sby,$(PARSER_PROOF)/parser_miter.sby,proof) || { tail -n 20 $(G115_PARSER)/proof.log; exit 1; }
	$(call parser_verdict,proof)
	grep -q 'successful proof by k-induction' $(G115_PARSER)/proof.log
	sed "/u_gate_high (/,/);/ s/\.enable    (write_word),/.enable    (entry == 5 ? in_packet_q \&\& index_q == 6'd6 : write_word),/" \
	  $(PARSER_RTL) > $(G115_PARSER)/broken_enable/spine_axis_rx.sv
	sed "s/word_q\[31:24\] == 8'hB7/word_q[31:24] == 8'hB6/" $(PARSER_RTL) > $(G115_PARSER)/broken_marker/spine_axis_rx.sv
	set -e; for name in enable marker; do \
	  if cmp -s $(PARSER_RTL) $(G115_PARSER)/broken_$$name/spine_axis_rx.sv; then echo "broken_$$name: no edit"; exit 1; fi; \
	  sed "s|^spine_axis_rx.sv ../../$(PARSER_RTL)\$$|spine_axis_rx.sv $(abspath $(G115_PARSER))/broken_$$name/spine_axis_rx.sv|" \
	    $(PARSER_PROOF)/parser_miter.sby > $(G115_PARSER)/broken_$$name/parser_miter.sby; \
	  grep -q '^spine_axis_rx.sv /.*/broken_'$$name'/spine_axis_rx.sv$$' $(G115_PARSER)/broken_$$name/parser_miter.sby; \
	done
	@echo "A gate enabled at the wrong index and a changed header marker must fail:"
	set -e; for name in enable marker; do \
	  ! $(call parser_sby,$(G115_PARSER)/broken_$$name/parser_miter.sby,broken_$$name/proof) || exit 1; \
	  $(call parser_verdict,broken_$$name/proof); \
	  grep -q 'DONE (FAIL' $(G115_PARSER)/broken_$$name/proof.log; \
	  grep -q 'returned FAIL for basecase' $(G115_PARSER)/broken_$$name/proof.log; \
	done

# ------------------------------------------------------------------------------
# Unit bench
# ------------------------------------------------------------------------------
# Release 2.0's parser has the gated parser's module name, so the bench takes
# a renamed copy from the build folder. The gates are the kit's cell models.
# The bench runs in Verilator, as the mutant campaign does, and in the
# simulator. The copy whose word 5 high-byte gate is enabled at index 6 must
# fail in both. The result lines are kept in bench.txt.
PARSER_BENCH    = $(G115_PARSER)/unit_bench
PARSER_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PARSER_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --x-initial unique --x-assign unique --top-module parser_tb -o bench --build-jobs $(PARSER_JOBS)
parser_simulate = $(subst {seed},1,$(subst {top},parser_tb,$(subst {files},$(1),$(RTL_SIMULATE))))

# $(call parser_bench,NAME,PARSER): file list, model and both runs of one copy
define parser_bench
	printf '%s\n' '// written by flow/botda_115/parser.mk' "-v $(PARSER_KIT)/sg13g2_udp.v" \
	  "-v $(PARSER_KIT)/sg13g2_stdcell.v" rtl/botda_clock_gate.sv $(PARSER_BENCH)/spine_axis_rx_base.sv $(2) \
	  tests/parser/parser_tb.sv > $(PARSER_BENCH)/$(1)/files.f
	$(PARSER_PIN) $(PARSER_VERILATE) --Mdir $(PARSER_BENCH)/$(1)/obj -f $(PARSER_BENCH)/$(1)/files.f \
	  > $(PARSER_BENCH)/$(1)/build.log 2>&1 || { tail -n 20 $(PARSER_BENCH)/$(1)/build.log; exit 1; }
	$(PARSER_PIN) $(PARSER_BENCH)/$(1)/obj/bench +verilator+seed+1 > $(PARSER_BENCH)/$(1)/verilator.log 2>&1; \
	  echo "exit $$?" >> $(PARSER_BENCH)/$(1)/verilator.log
	$(PARSER_PIN) $(call parser_simulate,$(PARSER_BENCH)/$(1)/files.f) > $(PARSER_BENCH)/$(1)/simulator.log 2>&1; \
	  echo "exit $$?" >> $(PARSER_BENCH)/$(1)/simulator.log
	for run in verilator simulator; do \
	  grep -a -h -e '^parser_tb: [0-9]* cycles' -e ' passed, ' -e 'parser_tb: cycle' -e '^exit ' \
	    $(PARSER_BENCH)/$(1)/$$run.log | sed "s|^|$(1) $$run: |" | tee -a $(PARSER_BENCH)/bench.txt; \
	done
endef

g115-parser-bench:
	@mkdir -p $(PARSER_BENCH)/grade $(PARSER_BENCH)/broken_enable
	rm -f $(PARSER_BENCH)/bench.txt
	{ echo '// generated by flow/botda_115/parser.mk from rtl/spine_axis_rx.sv, renamed'; \
	  sed 's/^module spine_axis_rx (/module spine_axis_rx_base (/' rtl/spine_axis_rx.sv; } \
	  > $(PARSER_BENCH)/spine_axis_rx_base.sv
	grep -q '^module spine_axis_rx_base (' $(PARSER_BENCH)/spine_axis_rx_base.sv
	{ echo '// generated by flow/botda_115/parser.mk from $(PARSER_RTL), word 5 high byte enabled at index 6'; \
	  sed "/u_gate_high (/,/);/ s/\.enable    (write_word),/.enable    (entry == 5 ? in_packet_q \&\& index_q == 6'd6 : write_word),/" \
	  $(PARSER_RTL); } > $(PARSER_BENCH)/broken_enable/spine_axis_rx.sv
	! tail -n +2 $(PARSER_BENCH)/broken_enable/spine_axis_rx.sv | cmp -s $(PARSER_RTL) -
	$(call parser_bench,grade,$(PARSER_RTL))
	grep -q '^grade verilator: [0-9]* passed, 0 failed' $(PARSER_BENCH)/bench.txt
	grep -q '^grade verilator: exit 0' $(PARSER_BENCH)/bench.txt
	grep -q '^grade simulator: [0-9]* passed, 0 failed' $(PARSER_BENCH)/bench.txt
	grep -q '^grade simulator: exit 0' $(PARSER_BENCH)/bench.txt
	@echo "A gate enabled at the wrong index must fail:"
	$(call parser_bench,broken_enable,$(PARSER_BENCH)/broken_enable/spine_axis_rx.sv)
	set -e; for run in verilator simulator; do \
	  grep -q "^broken_enable $$run: .*parser_tb: cycle [0-9]*: packet_data is" $(PARSER_BENCH)/bench.txt; \
	  grep -q "^broken_enable $$run: exit [1-9]" $(PARSER_BENCH)/bench.txt; \
	done

# ------------------------------------------------------------------------------
# Clock gate mutants
# ------------------------------------------------------------------------------
# Every gate stuck at 0, stuck at 1 and with its enable inverted, each run
# through the top bench until a run fails, and then through the unit bench.
# The campaign is first run on a case that sends no packet, where the
# mutants survive the top bench, and must fail.
#
# The top bench's verdict is checked last, so that the target fails while a
# required mutant survives the top bench even though the unit bench kills
# it. Both tables and verdicts are in gate_mutants.txt by then.
PARSER_IDLE = $(G115_PARSER)/idle_case

g115-gate-mutants: $(ECO_SRC)/applied
	@mkdir -p $(G115_PARSER) $(PARSER_IDLE)
	printf '%s\n' '// written by flow/botda_115/parser.mk: reset, then idle, with no packet' \
	  01000493e0000000 0d04000000000001 0300000000000008 02000000000007d0 0000000000000000 \
	  > $(PARSER_IDLE)/top_idle_script.hex
	printf '%s\n' '// written by flow/botda_115/parser.mk: the reset beat alone' 120000000 \
	  > $(PARSER_IDLE)/top_idle_beats.hex
	@echo "With no packet sent the mutants must survive and the campaign must fail:"
	! $(PARSER_PIN) python3 scripts/gate_mutants.py --work $(G115_PARSER)/idle --jobs $(PARSER_JOBS) \
	  --runs "+test=idle +cases=$(PARSER_IDLE)" > $(G115_PARSER)/gate_mutants_idle.txt
	tail -n 5 $(G115_PARSER)/gate_mutants_idle.txt
	grep -q '^GATE MUTANTS FAIL: 128 stuck-at-0 survivors, .*128 inverted survivors' $(G115_PARSER)/gate_mutants_idle.txt
	$(PARSER_PIN) python3 scripts/gate_mutants.py --work $(G115_PARSER)/mutants --jobs $(PARSER_JOBS) \
	  --unit-bench tests/parser/parser_tb.sv | tee $(G115_PARSER)/gate_mutants.txt || true
	@echo "Verdicts of the top bench and of the unit bench:"
	@grep -h -e '^GATE MUTANTS' -e '^UNIT BENCH MUTANTS' $(G115_PARSER)/gate_mutants.txt
	grep -q '^UNIT BENCH MUTANTS PASS' $(G115_PARSER)/gate_mutants.txt
	grep -q '^GATE MUTANTS PASS' $(G115_PARSER)/gate_mutants.txt
