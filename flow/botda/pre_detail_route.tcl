# ------------------------------------------------------------------------------
# pre_detail_route.tcl : filler cells and the clock trunk held
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Clock trunk held
# The router takes wire that the H-tree step drew on TopMetal1 and TopMetal2
# for its own and routes it anew below Metal5. As special nets the trunk's
# wires stay as drawn and the other nets route around them. The step after
# routing makes them ordinary nets again.
set block [ord::get_db_block]
foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] setSpecial
}
