# ------------------------------------------------------------------------------
# outline.tcl : partition outline derived from the utilization
# ------------------------------------------------------------------------------

# The outline of DIE_AREA stands until CORE_UTILIZATION is given. The width
# is set by two SRAMs and the 79 um gap between them, so the utilization
# (cell area over core area less macros) sets the height of the logic band.
if {![env_var_exists_and_non_empty CORE_UTILIZATION]} {
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area  [expr {$macro_area + $area}]
    set sram_width  [expr {double([$master getWidth]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Whole sites and rows, so that the core fills the die
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width  [expr {double([$site getWidth]) / $dbu}]
    set site_height [expr {double([$site getHeight]) / $dbu}]
  }
}
set width  [expr {ceil((2 * $sram_width + 79.0) / $site_width) * $site_width}]
set height [expr {($cell_area * 100.0 / $::env(CORE_UTILIZATION) + $macro_area) / $width}]
set height [expr {ceil($height / $site_height) * $site_height}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset ::env(CORE_UTILIZATION)
puts "Outline $::env(DIE_AREA) for $cell_area um2 of cells"
