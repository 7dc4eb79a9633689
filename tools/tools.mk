# ------------------------------------------------------------------------------
# tools.mk : command lines of the synthesis and layout tools
# ------------------------------------------------------------------------------

THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# gatesyn runs tools/synth.tcl on the variables that the caller exports.
SYNTHESIZE = gatesyn tools/synth.tcl

SYNTH_EFFORT ?= medium

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# laypnr takes OpenROAD's commands and runs the stock flow in its place.
LAYOUT_EXE = /usr/local/bin/laypnr

# $(call layout_flow,CONFIG,TARGETS): stock flow targets of one design
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(1) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) $(2)

# $(call layout_script,CONFIG,SCRIPT,LOG): one script on the flow's variables
layout_script = $(call layout_flow,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3))
