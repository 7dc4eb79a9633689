# ------------------------------------------------------------------------------
# post_detail_route.tcl : clock trunk back to ordinary nets
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] clearSpecial
}
