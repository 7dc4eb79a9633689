# ------------------------------------------------------------------------------
# outline.tcl : single-port partition width from the utilization
# ------------------------------------------------------------------------------

# The height stays at OUTLINE_HEIGHT, and the width follows from the cell area
# that routing is expected to reach. The synthesized netlist lacks the scan
# flops, ties, clock tree, repair buffers and spares, so its area is scaled by
# OUTLINE_GROWTH first.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macro_area 0.0
set cell_area  0.0
set macros     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width  [expr {double([$site getWidth]) / $dbu}]
    set site_height [expr {double([$site getHeight]) / $dbu}]
  }
}

set height $::env(OUTLINE_HEIGHT)
set rows   [expr {$height / $site_height}]
if {abs($rows - round($rows)) > 1e-6} {
  utl::error FLW 920 "Outline height $height um is not a whole number of $site_height um rows."
}

set routed_area [expr {$cell_area * $::env(OUTLINE_GROWTH)}]
set core_area   [expr {$routed_area * 100.0 / $::env(OUTLINE_UTILIZATION) + $macro_area}]
set width       [expr {ceil($core_area / $height / $site_width) * $site_width}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 921 [format "Outline %.2f x %.2f um (%d sites, %d rows) for %.0f um2 of synthesized cells, %.0f um2 expected routed, %d macros of %.0f um2." \
  $width $height [expr {round($width / $site_width)}] [expr {round($rows)}] $cell_area $routed_area $macros $macro_area]
