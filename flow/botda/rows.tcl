# ------------------------------------------------------------------------------
# rows.tcl : rows of the spine and north band, SRAM pin keep-outs
# ------------------------------------------------------------------------------

# The halo is as wide as a channel's half and the spine's clearance, so no row
# is left between two partitions or beside the spine. Its height takes only
# the row whose rail would lie on a macro's edge, so the north band keeps the
# rest of its rows.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep-out along the pin edge of each spine SRAM
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set depth [expr {round($::env(SRAM_PIN_KEEPOUT) * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [$box yMax]
    set top    [expr {[$box yMax] + $depth}]
  } else {
    set bottom [expr {[$box yMin] - $depth}]
    set top    [$box yMin]
  }
  odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top
}
