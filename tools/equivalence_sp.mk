# -----------------------------------------------------------------------------
# equivalence_sp.mk : single-port partition netlists against their RTL
# -----------------------------------------------------------------------------

# The derivative's synthesized and placed netlists run through
# equivalence-fiber with the derivative's RTL and its single-port bank, which
# eqcheck compares at its pins. The control rule stays on (botda_fiber.yaml).
SP_EQUIVALENCE = EQUIVALENCE_DESIGN=designs/botda_fiber_sp.json EQUIVALENCE_STAGES=$(SP_FIBER)/synth_stages \
                 EQCHECK_SRAM=$(EQCHECK_KIT)/sg13g2_sram/lib/$(SP_SRAM)_slow_1p08V_125C.lib

.PHONY: sp-equivalence-synth sp-equivalence-final

sp-equivalence-synth:
	$(SP_FIBER_MAKE) synth-fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber $(SP_EQUIVALENCE) \
	  EQUIVALENCE_NETLIST=$(SP_FIBER)/synth.v EQUIVALENCE_RUN=sp_synth

sp-equivalence-final:
	$(SP_FIBER_MAKE) final-fiber
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-fiber $(SP_EQUIVALENCE) \
	  EQUIVALENCE_NETLIST=$(SP_FIBER)/final.v EQUIVALENCE_RUN=sp_final
