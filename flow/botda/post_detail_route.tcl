# ------------------------------------------------------------------------------
# post_detail_route.tcl : antenna repair, then trunk nets released
# ------------------------------------------------------------------------------

# The trunk nets are still special here, so the antenna repair and its
# reroutes leave the H-tree's wires as they were drawn.
source flow/botda_fiber/antenna_repair.tcl

set block [ord::get_db_block]
foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] clearSpecial
}
