# -----------------------------------------------------------------------------
# equivalence21.mk : release 2.1 spine against its RTL, by eqcheck
# -----------------------------------------------------------------------------

SPINE_EQUIVALENCE_CPUS   ?= 0-3
SPINE_EQUIVALENCE_PIN     = taskset -c $(SPINE_EQUIVALENCE_CPUS)
SPINE_EQUIVALENCE_DESIGN ?= designs/botda_115.json
SPINE_EQUIVALENCE_SDC    ?= constraints/botda_115.sdc
SPINE_EQUIVALENCE_RUN    ?= g115
SPINE_EQUIVALENCE_SYNTH   = build/eqcheck/botda_spine_$(SPINE_EQUIVALENCE_RUN)_synth
SPINE_EQUIVALENCE_RTL     = $(filter-out rtl/fiber_% rtl/botda_fiber.sv rtl/botda_sum_ram.sv rtl/grade115/fiber_% \
                            rtl/grade115/botda_fiber.sv rtl/botda.sv, \
                            $(shell python3 -c "import json; print(' '.join(json.load(open('$(SPINE_EQUIVALENCE_DESIGN)'))['files']))"))

# ------------------------------------------------------------------------------
# Spine synthesis
# ------------------------------------------------------------------------------
# The spine is built as the top's synthesis builds it, at the grade's effort,
# and keeps its instantiated clock gates. The top's constraints serve, since
# the spine's clock, reset and stream ports keep the top's names. Their two
# lines on pins that the spine lacks end as warnings (SDC-002).
$(SPINE_EQUIVALENCE_SYNTH)/synth.v: $(SPINE_EQUIVALENCE_RTL) $(SPINE_EQUIVALENCE_SDC) tools/synth.tcl tools/tools.mk \
                                    tools/grade115.mk
	@mkdir -p $(@D)/reports
	DESIGN_NAME=botda_spine \
	VERILOG_FILES="$(SPINE_EQUIVALENCE_RTL)" \
	SDC_FILE=$(SPINE_EQUIVALENCE_SDC) \
	SLOW_LIB_FILES="$(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SRAMS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib" \
	TECH_LEF=$(TOP_KIT)/lef/sg13g2_tech.lef \
	PLATFORM_DIR=$(TOP_KIT) \
	SYNTH_DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT_GRADE115) \
	SYNTH_NETLIST=$@ \
	SYNTH_REPORTS=$(@D)/reports \
	SYNTH_STAGES=$(@D)/synth_stages \
	NUM_CORES=3 \
	$(SPINE_EQUIVALENCE_PIN) $(SYNTHESIZE) $(call logged,$(@D)/synth.log)

# ------------------------------------------------------------------------------
# Proof with the control rule on
# ------------------------------------------------------------------------------
# The routed top cannot take the control rule, so the spine's gated clocks
# are proved here at synthesis level. The count of word gates in the netlist
# guards against a proof that no longer sees them.
.PHONY: g115-equivalence-control g115-equivalence-control-fault
g115-equivalence-control: $(SPINE_EQUIVALENCE_SYNTH)/synth.v
	set -e; \
	work=$$(realpath build)/eqcheck/botda_spine_$(SPINE_EQUIVALENCE_RUN)_control; \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	$(SPINE_EQUIVALENCE_PIN) gatesyn ref --top botda_spine --lib $(EQCHECK_CELLS) --lib $(EQCHECK_RESULT_RAM) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(SPINE_EQUIVALENCE_RTL); \
	python3 tools/eqcheck/remove_ports.py --top botda_spine --port scan_out $< $$work/in/net.v; \
	test "$$(grep -c 'u_axis_rx\.g_word\[[0-9]*\]\.u_gate_\(low\|high\)\.u_gate ' $$work/in/net.v)" -eq 128; \
	cp $(EQCHECK_CELLS) $$work/in/stdcell.lib; \
	cp $(EQCHECK_RESULT_RAM) $$work/in/sram.lib; \
	cp -r $(SPINE_EQUIVALENCE_SYNTH)/synth_stages $$work/in/stages; \
	cp tools/eqcheck/botda_spine21.yaml $$work/job.yaml; \
	cd $$work; \
	$(SPINE_EQUIVALENCE_PIN) eqcheck --config job.yaml

# Two broken copies of the netlist must each end in a difference (exit 1):
# word 0's low gate enabled by word 1's decode (GATE), and the gated clocks
# of word 0's and word 1's low gates swapped (GCLK). The enable of word 5
# taken from word 6 ended as no answer after 568 s (exit 2), because the
# search found no trace that deep, so the broken gate sits at word 0.
g115-equivalence-control-fault: g115-equivalence-control
	set -e; \
	good=$$(realpath build)/eqcheck/botda_spine_$(SPINE_EQUIVALENCE_RUN)_control; \
	word0='/g_word\[0\]\.u_gate_low\.u_gate /,/);/'; \
	word1='/g_word\[1\]\.u_gate_low\.u_gate /,/);/'; \
	for pin in GATE GCLK; do \
	  work=$$good-$$pin; \
	  rm -rf $$work; \
	  cp -r $$good $$work; \
	  rm -f $$work/report.json $$work/eqcheck.log; \
	  first=$$(sed -n "$$word0 s/.*\.$$pin(\([^)]*\)).*/\1/p" $$good/in/net.v); \
	  second=$$(sed -n "$$word1 s/.*\.$$pin(\([^)]*\)).*/\1/p" $$good/in/net.v); \
	  test -n "$$first" -a -n "$$second"; \
	  sed -i "$$word0 s/\.$$pin([^)]*)/.$$pin($$second)/" $$work/in/net.v; \
	  if [ $$pin = GCLK ]; then sed -i "$$word1 s/\.$$pin([^)]*)/.$$pin($$first)/" $$work/in/net.v; fi; \
	  if cmp -s $$good/in/net.v $$work/in/net.v; then echo "$$pin: no edit"; exit 1; fi; \
	  status=0; \
	  (cd $$work && $(SPINE_EQUIVALENCE_PIN) eqcheck --config job.yaml > fault.log 2>&1) || status=$$?; \
	  echo "$$pin: $$(grep -h 'Verdict' $$work/fault.log | tail -n 1)"; \
	  test $$status -eq 1; \
	done
