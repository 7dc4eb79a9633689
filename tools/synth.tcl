# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of a partition to the slow corner
# ------------------------------------------------------------------------------

set top       $::env(DESIGN_NAME)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(SYNTH_REPORTS)

file mkdir [file dirname $netlist] $reports
set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Standard cells first, since the first Liberty file sets the units.
read_liberty {*}$::env(SLOW_LIB_FILES)
read_lef -tech $::env(TECH_LEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# Pads, latches, tristate drivers, delay cells and the gating cells stay out
# of synthesis. Scan flops are barred so that every register maps to a plain
# flop, which the layout swaps for its scan twin.
set_dont_use -quiet $::env(SYNTH_DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Registers keep their names and count, so that sign-off can pair them with
# the RTL, and each stores its own value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stages guide the equivalence proof, which does not finish without them.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)

report_results
report_results                  > $reports/synth_results.txt
report_cell_usage -flat         > $reports/synth_cells.txt
report_estimate -path_count 4   > $reports/synth_estimate.txt
report_checks -path_count 5     > $reports/synth_paths.txt

write_netlist -flat $netlist
write_register_record -flat $reports/synth_registers.tsv
