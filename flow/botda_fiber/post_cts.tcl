# ------------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------------

# Constraints on the tree
# The port delays move to the mean clock arrival of the registers once the
# tree exists, so they are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FIBER_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
