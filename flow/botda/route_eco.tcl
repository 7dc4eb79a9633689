# ------------------------------------------------------------------------------
# route_eco.tcl : last limit and timing misses mended on the routed top
# ------------------------------------------------------------------------------

# Nets between the spine's body and the north band run round the north SRAM
# and can come out of detailed routing with an edge just over the limit. The
# routed design is extracted, repaired, routed and extracted again. The trunk
# nets are made special again meanwhile, so that the router leaves the
# H-tree's wires as they were drawn.
set block [ord::get_db_block]
foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] setSpecial
}

# The repair extracts at nominal capacitance, which the slow corner takes 12%
# higher, so it holds edges to 0.9 ns against the limit of 1.0 ns.
set_propagated_clock [all_clocks]
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
source $::env(ROUTE_REPAIR_TCL)

foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] clearSpecial
}
