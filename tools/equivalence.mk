# -----------------------------------------------------------------------------
# equivalence.mk : partition netlist against its RTL, by eqcheck
# -----------------------------------------------------------------------------

# The stages that gatesyn writes with -stages guide the proof. Without them
# the FIR products were still undecided after 30 minutes.
EQUIVALENCE_NETLIST ?= build/botda_fiber/synth.v
EQUIVALENCE_STAGES  ?= build/botda_fiber/synth_stages
EQUIVALENCE_RUN     ?= synth
EQUIVALENCE_DESIGN  ?= designs/botda_fiber.json
# A release whose layout needs its own job names it by FIBER_EQUIVALENCE_VARIANT.
FIBER_EQUIVALENCE_VARIANT ?=
FIBER_EQUIVALENCE_JOB     ?= tools/eqcheck/botda_fiber$(FIBER_EQUIVALENCE_VARIANT).yaml

EQCHECK_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_CELLS  = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQCHECK_SRAM   = $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(EQUIVALENCE_DESIGN)'))['files']))")

# eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with every input copied one folder below.
# The scan outputs leave both sides, since the chains are stitched after
# synthesis and only the functional mode is compared.
.PHONY: equivalence-fiber
equivalence-fiber:
	@test -f $(EQUIVALENCE_NETLIST) || { echo "equivalence-fiber: no netlist $(EQUIVALENCE_NETLIST)"; exit 1; }
	@test -d $(EQUIVALENCE_STAGES) || { echo "equivalence-fiber: no synthesis stages $(EQUIVALENCE_STAGES)"; exit 1; }
	set -e; \
	work=$$(realpath build)/eqcheck/botda_fiber_$(EQUIVALENCE_RUN); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	gatesyn ref --top botda_fiber --lib $(EQCHECK_CELLS) --lib $(EQCHECK_SRAM) --remove-port scan_out \
	  --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQCHECK_RTL); \
	python3 tools/eqcheck/remove_ports.py --top botda_fiber --port scan_out $(EQUIVALENCE_NETLIST) $$work/in/net.v; \
	cp $(EQCHECK_CELLS) $$work/in/stdcell.lib; \
	cp $(EQCHECK_SRAM) $$work/in/sram.lib; \
	cp -r $(EQUIVALENCE_STAGES) $$work/in/stages; \
	cp $(FIBER_EQUIVALENCE_JOB) $$work/job.yaml; \
	cd $$work; \
	eqcheck --config job.yaml

# ------------------------------------------------------------------------------
# Release 1.2
# ------------------------------------------------------------------------------
ECO_SYNTH_NETLIST ?= build/eco/botda_fiber/synth.v
ECO_SYNTH_STAGES  ?= build/eco/botda_fiber/synth_stages
ECO_NETLIST       ?= build/eco/botda_fiber/final.v
ECO_RUN           ?= final

.PHONY: equivalence-fiber-eco-synth equivalence-fiber-eco

# Patched synthesis against the patched RTL
equivalence-fiber-eco-synth:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber \
	  EQUIVALENCE_DESIGN=designs/botda_fiber_eco.json EQUIVALENCE_NETLIST=$(ECO_SYNTH_NETLIST) \
	  EQUIVALENCE_STAGES=$(ECO_SYNTH_STAGES) EQUIVALENCE_RUN=eco_synth

# The ECO netlist is proved against the patched synthesis netlist, and that
# netlist against the RTL first, in the same call. The ECO multipliers keep
# the release 1.1 structure behind the tap XORs, so neither set of stages
# guides them to the RTL, and a direct proof was still undecided after 600 s.
# A wrong or missing tap XOR ends as no answer (exit 2), not as a difference.
equivalence-fiber-eco: equivalence-fiber-eco-synth
	@test -f $(ECO_NETLIST) || { echo "equivalence-fiber-eco: no netlist $(ECO_NETLIST)"; exit 1; }
	set -e; \
	work=$$(realpath build)/eqcheck/botda_fiber_eco_$(ECO_RUN); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	python3 tools/eqcheck/remove_ports.py --top botda_fiber --port scan_out $(ECO_SYNTH_NETLIST) $$work/in/golden.v; \
	python3 tools/eqcheck/remove_ports.py --top botda_fiber --port scan_out $(ECO_NETLIST) $$work/in/net.v; \
	cp $(EQCHECK_CELLS) $$work/in/stdcell.lib; \
	cp $(EQCHECK_SRAM) $$work/in/sram.lib; \
	cp tools/eqcheck/botda_fiber_eco.yaml $$work/job.yaml; \
	cd $$work; \
	eqcheck --config job.yaml

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------
# The top's netlist against the top's own RTL. The partitions enter as their
# Liberty view on both sides and the result SRAMs as the kit's, so that all
# six are compared at their pins.
TOP_EQUIVALENCE_NETLIST ?= build/botda/final.v
TOP_EQUIVALENCE_STAGES  ?= build/botda/synth_stages
TOP_EQUIVALENCE_RUN     ?= final
# A release whose top needs its own job names it by TOP_EQUIVALENCE_VARIANT.
TOP_EQUIVALENCE_VARIANT ?=
TOP_EQUIVALENCE_JOB     ?= tools/eqcheck/botda$(TOP_EQUIVALENCE_VARIANT).yaml

EQCHECK_RESULT_RAM = $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
# The partition's view that the top's proof takes; a release names its own
# by EQUIVALENCE_PARTITION.
EQUIVALENCE_PARTITION ?= build/botda_fiber/botda_fiber_slow.lib
EQCHECK_PARTITION  = $(EQUIVALENCE_PARTITION)
# The top's design description; a speed grade names its own.
EQUIVALENCE_TOP_DESIGN ?= designs/botda.json
EQCHECK_TOP_RTL    = $(filter-out rtl/fiber_% rtl/botda_fiber.sv rtl/botda_sum_ram.sv rtl/grade115/fiber_% \
                     rtl/grade115/botda_fiber.sv, \
                     $(shell python3 -c "import json; print(' '.join(json.load(open('$(EQUIVALENCE_TOP_DESIGN)'))['files']))"))

.PHONY: equivalence-top equivalence-top-fault
equivalence-top:
	@test -f $(TOP_EQUIVALENCE_NETLIST) || { echo "equivalence-top: no netlist $(TOP_EQUIVALENCE_NETLIST)"; exit 1; }
	@test -d $(TOP_EQUIVALENCE_STAGES) || { echo "equivalence-top: no synthesis stages $(TOP_EQUIVALENCE_STAGES)"; exit 1; }
	set -e; \
	work=$$(realpath build)/eqcheck/botda_$(TOP_EQUIVALENCE_RUN); \
	rm -rf $$work; \
	mkdir -p $$work/in; \
	gatesyn ref --top botda --lib $(EQCHECK_CELLS) --lib $(EQCHECK_RESULT_RAM) --lib $(EQCHECK_PARTITION) \
	  --remove-port scan_out --findings $$work/in/ref.findings -o $$work/in/ref.v $(EQCHECK_TOP_RTL); \
	python3 tools/eqcheck/remove_ports.py --top botda --port scan_out $(TOP_EQUIVALENCE_NETLIST) $$work/in/net.v; \
	cp $(EQCHECK_CELLS) $$work/in/stdcell.lib; \
	cp $(EQCHECK_RESULT_RAM) $$work/in/sram.lib; \
	cp $(EQCHECK_PARTITION) $$work/in/partition.lib; \
	cp -r $(TOP_EQUIVALENCE_STAGES) $$work/in/stages; \
	cp $(TOP_EQUIVALENCE_JOB) $$work/job.yaml; \
	cd $$work; \
	eqcheck --config job.yaml

# The same proof on a copy of the netlist with one AND gate turned into an OR
# gate must end in a difference (exit 1).
equivalence-top-fault: equivalence-top
	set -e; \
	good=$$(realpath build)/eqcheck/botda_$(TOP_EQUIVALENCE_RUN); \
	work=$$good-fault; \
	rm -rf $$work; \
	cp -r $$good $$work; \
	rm -f $$work/report.json $$work/eqcheck.log; \
	sed -i '0,/ sg13g2_and2_1 /s// sg13g2_or2_1 /' $$work/in/net.v; \
	test "$$(grep -c ' sg13g2_or2_1 ' $$work/in/net.v)" -gt "$$(grep -c ' sg13g2_or2_1 ' $$good/in/net.v)"; \
	cd $$work; \
	status=0; eqcheck --config job.yaml > fault.log 2>&1 || status=$$?; \
	grep -h "Verdict" fault.log | tail -n 1; \
	test $$status -eq 1
