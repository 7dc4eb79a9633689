# ------------------------------------------------------------------------------
# table.mk : cells, area and power of the grade by unit
# ------------------------------------------------------------------------------
# Release 2.0 is read from a folder that holds its routed netlists and
# sign-off power tables (fiber/ and top/, each with final.v, instances.tsv
# and report.json), copied from a build of its commit 4bf0ab7 and its
# sign-off runs, and the current build from the grade's folders and last
# sign-off runs. The current side is tabulated and compared only when its
# netlists exist.

G115_TABLE      = $(G115)/table
G115_TABLE_CPUS ?= 12
G115_TABLE_PIN   = taskset -c $(G115_TABLE_CPUS)
G115_TABLE_LEFS  = $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_VIEW)/lef/$(SRAM_NAME).lef \
                   $(TOP_SRAMS)/lef/$(TOP_SRAM).lef

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
G115_TABLE_BASE_DIR               ?= build/release20_table
G115_TABLE_BASE_LABEL             ?= 2.0
G115_TABLE_BASE_PARTITION_NETLIST ?= $(G115_TABLE_BASE_DIR)/fiber/final.v
G115_TABLE_BASE_PARTITION_POWER   ?= $(G115_TABLE_BASE_DIR)/fiber/instances.tsv
G115_TABLE_BASE_PARTITION_REPORT  ?= $(G115_TABLE_BASE_DIR)/fiber/report.json
G115_TABLE_BASE_TOP_NETLIST       ?= $(G115_TABLE_BASE_DIR)/top/final.v
G115_TABLE_BASE_TOP_POWER         ?= $(G115_TABLE_BASE_DIR)/top/instances.tsv
G115_TABLE_BASE_TOP_REPORT        ?= $(G115_TABLE_BASE_DIR)/top/report.json

G115_TABLE_NEW_LABEL              ?= 2.1
G115_TABLE_NEW_PARTITION_NETLIST  ?= $(G115_FIBER)/final.v
G115_TABLE_NEW_PARTITION_POWER    ?= build/signoff/botda_fiber_115/power/instances.tsv
G115_TABLE_NEW_PARTITION_REPORT   ?= build/signoff/botda_fiber_115/report.json
G115_TABLE_NEW_TOP_NETLIST        ?= $(G115_TOP)/final.v
G115_TABLE_NEW_TOP_POWER          ?= build/signoff/botda_115/power/instances.tsv
G115_TABLE_NEW_TOP_REPORT         ?= build/signoff/botda_115/report.json

G115_TABLE_BASE = $(G115_TABLE)/units_$(G115_TABLE_BASE_LABEL)
G115_TABLE_NEW  = $(G115_TABLE)/units_$(G115_TABLE_NEW_LABEL)

# $(call g115_table,SIDE): both levels of one side, BASE or NEW
g115_table = $(G115_TABLE_PIN) python3 scripts/unit_table.py tabulate --label $(G115_TABLE_$(1)_LABEL) \
               --partition-netlist $(G115_TABLE_$(1)_PARTITION_NETLIST) \
               --partition-power $(G115_TABLE_$(1)_PARTITION_POWER) \
               --partition-report $(G115_TABLE_$(1)_PARTITION_REPORT) \
               --top-netlist $(G115_TABLE_$(1)_TOP_NETLIST) --top-power $(G115_TABLE_$(1)_TOP_POWER) \
               --top-report $(G115_TABLE_$(1)_TOP_REPORT) --lef $(G115_TABLE_LEFS) \
               --out $(G115_TABLE_$(1))

# ------------------------------------------------------------------------------
# Tables and comparison
# ------------------------------------------------------------------------------
.PHONY: g115-unit-table

g115-unit-table:
	@mkdir -p $(G115_TABLE)
	$(call g115_table,BASE)
	@if [ -e $(G115_TABLE_NEW_PARTITION_NETLIST) ] || [ -e $(G115_TABLE_NEW_TOP_NETLIST) ]; then \
	  $(call g115_table,NEW) && \
	  $(G115_TABLE_PIN) python3 scripts/unit_table.py compare --base $(G115_TABLE_BASE).tsv \
	    --new $(G115_TABLE_NEW).tsv \
	    --out $(G115_TABLE)/compare_$(G115_TABLE_BASE_LABEL)_$(G115_TABLE_NEW_LABEL); \
	else \
	  echo "no netlists of $(G115_TABLE_NEW_LABEL) in $(G115_FIBER) or $(G115_TOP), nothing compared"; \
	fi
