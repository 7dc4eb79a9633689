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

# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it
# (1.43 ns of skew and 23 levels on the fiber partition without it). The
# configuration appends CTS_TOOL_ARGS to its CTS_ARGS.
LAYOUT_CTS_ARGS = -max_skew 0.15

# $(call layout_flow,CONFIG,TARGETS): stock flow targets of one design
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(1) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
              CTS_TOOL_ARGS="$(LAYOUT_CTS_ARGS)" $(2)

# $(call layout_script,CONFIG,SCRIPT,LOG): one script on the flow's variables
layout_script = $(call layout_flow,$(1),run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3))

# ------------------------------------------------------------------------------
# Messages read by the run record
# ------------------------------------------------------------------------------
# Placement overflow, the global route's last overflow (tracks over the
# adjusted capacity, and edges with no free track left) and the violations
# that detailed routing leaves, as laypnr prints them.
export LAYOUT_PLACE_OVERFLOW = GPL-1019\] Final overflow: ([0-9.]+)
export LAYOUT_ROUTE_OVERFLOW = GRT-9038\] Overflow: ([0-9]+) tracks.* ([0-9]+) edges short
export LAYOUT_ROUTE_OVERFULL = GRT-9010\] [0-9]+ gcell edges exceed .* by ([0-9]+) tracks; (.*)
export LAYOUT_FREE_TRACKS    = all have free tracks
export LAYOUT_VIOLATIONS     = DRT-0199\]\s+Number of violations = ([0-9]+)

# ------------------------------------------------------------------------------
# Tools present
# ------------------------------------------------------------------------------
.PHONY: ci-tools
ci-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
