# -----------------------------------------------------------------------------
# equivalence.mk : partition netlist against its RTL, by eqcheck
# -----------------------------------------------------------------------------

# The stages that gatesyn writes with -stages guide the proof. Without them
# the FIR products were still undecided after 30 minutes.
EQUIVALENCE_NETLIST ?= build/botda_fiber/synth.v
EQUIVALENCE_STAGES  ?= build/botda_fiber/synth_stages
EQUIVALENCE_RUN     ?= synth

EQCHECK_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQCHECK_CELLS  = $(EQCHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQCHECK_SRAM   = $(EQCHECK_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
EQCHECK_RTL    = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/botda_fiber.json'))['files']))")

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
	cp tools/eqcheck/botda_fiber.yaml $$work/job.yaml; \
	cd $$work; \
	eqcheck --config job.yaml
